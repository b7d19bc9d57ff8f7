Run 64: release 1.1 RTL with the far end advertising at its own cycle 18, run deferral, port 1.
Probe columns: link_state at the partition pin, hold, hold reset, settle count, port reset,
loaded, transmitter state (0 T_ADVERT, 1 T_RUN), tx_on, received link command (type 0 LGOOD,
1 LCRD) and the link command word sent.

PROBE 3383.7 p1 link_state=1 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=1 tx_on=1 rx_lc_valid=0
3384.0 ns: side 1 link down (0 held, full 0)
PROBE 3399.7 p1 link_state=1 hold=1 hold_rst_n=0 settle=0 port_rst_n=0 loaded=0 tx_state=0 tx_on=0 rx_lc_valid=0
PROBE 9108.8 p1 link_state=0 hold=1 hold_rst_n=0 settle=0 port_rst_n=0 loaded=0 tx_state=0 tx_on=0 rx_lc_valid=0
PROBE 9132.9 p1 link_state=0 hold=0 hold_rst_n=0 settle=0 port_rst_n=0 loaded=0 tx_state=0 tx_on=0 rx_lc_valid=0
9262.0 ns: side 1 advertises LGOOD 7 and 4 credits
PROBE 9285.6 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=0 tx_state=0 tx_on=0 rx_lc_valid=0
PROBE 9293.7 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=0 tx_on=0 rx_lc_valid=0
PROBE 9301.7 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=0 tx_on=1 rx_lc_valid=1 rx_lc_type=1 rx_lc_arg=0 tx_lc_word=9807 taken=1
9314.0 ns: side 1: the hub advertises LGOOD 7
PROBE 9317.8 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=0 tx_on=1 rx_lc_valid=1 rx_lc_type=1 rx_lc_arg=1
PROBE 9333.9 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=0 tx_on=1 rx_lc_valid=1 rx_lc_type=1 rx_lc_arg=2 tx_lc_word=3080 taken=1
PROBE 9349.9 p1 link_state=0 hold=0 hold_rst_n=1 settle=16 port_rst_n=1 loaded=1 tx_state=0 tx_on=1 rx_lc_valid=1 rx_lc_type=1 rx_lc_arg=3 tx_lc_word=1881 taken=1
PROBE 10893.4 dn1 STUCK in T_ADVERT 200 PCLK after release (tx_on 1)
ERROR 324836.0 ns: no quiet point after 40000 cycles: 3 packets unresolved, 1 NRDY records pending
ERROR 324836.0 ns: packet 1 from side 4 to side 1 (1024 bytes, sent 1) is unresolved

Every stop of the three runs, with a monitor on each link's transmitter:
deferral   PROBE 10893.4  dn1 STUCK in T_ADVERT 200 PCLK after release (port released 22 PCLK after the return to U0)
deferral   PROBE 330895.9 dn0 STUCK in T_ADVERT 200 PCLK after release (port released 22 PCLK after the return to U0)
deferral   PROBE 1945831.0 us STUCK in T_ADVERT 200 PCLK after release (all five links left U0 together at 1943249 ns and every far end advertised before the release)
random     PROBE 24656.9  dn3 STUCK in T_ADVERT 200 PCLK after release
random     PROBE 518842.1 dn2 STUCK in T_ADVERT 200 PCLK after release
review     PROBE 308824.6 dn0 STUCK in T_ADVERT 200 PCLK after release (port released 22 PCLK after the return to U0)
review     PROBE 651403.4 dn2 STUCK in T_ADVERT 200 PCLK after release (port released 22 PCLK after the return to U0)
