==================================
Taveuni-HUB interface description
==================================

This description gives what is seen at the ports of ``hub_top`` and ``hub_port`` and
at the registers, fully enough to verify the block from. The link protocol, the
forwarding rules, NRDY and ERDY, and the reset rules are given in the Taveuni-HUB
specification and are not repeated here.

Top ports
=========

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - function
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 125 MHz
   * - ``aclk``
     - in
     - 1
     -
     - register clock, ``clk_core`` divided by two, rising edges aligned
   * - ``pclk_us``
     - in
     - 1
     -
     - upstream PHY clock, stops in U3
   * - ``pclk_dn0`` to ``pclk_dn3``
     - in
     - 1
     -
     - downstream PHY clocks, each stops alone
   * - ``rst_n``
     - in
     - 1
     - async
     - chip reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test controls, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 31
     - shift clock
     - scan chains: 0 to 7 the top's own on ``clk_core``, 8 on ``aclk``, 9 and 10 on
       ``pclk_us``; 11 + 5k to 13 + 5k those of partition k on ``clk_core`` and 14 + 5k and
       15 + 5k on ``pclk_dnk``. Each chain holds at most 950 flops
   * - ``pipe_us_tx_data``, ``pipe_us_tx_datak``
     - out
     - 32, 4
     - ``pclk_us``
     - upstream transmit word and its K flags
   * - ``pipe_us_rx_data``, ``pipe_us_rx_datak``
     - in
     - 32, 4
     - ``pclk_us``
     - upstream receive word and its K flags
   * - ``pipe_us_rx_valid``
     - in
     - 1
     - ``pclk_us``
     - receive word valid
   * - ``pipe_us_rx_status``
     - in
     - 3
     - ``pclk_us``
     - receive status, nonzero is an error
   * - ``pipe_us_phy_status``
     - in
     - 1
     - ``pclk_us``
     - PhyStatus, a pulse when the PHY's clock is stable
   * - ``pipe_dnK_*``
     - as above
     -
     - ``pclk_dnK``
     - the same for downstream port K (0 to 3)
   * - ``link_us_state``, ``link_dnK_state``
     - in
     - 2
     - async
     - link state from link training: U0 0, U1 1, U2 2, U3 3; U0 only while link
       training is in U0, and 1 to 3 in Recovery, Polling and every other state
   * - ``link_us_exit_req``, ``link_dnK_exit_req``
     - out
     - 1
     - ``clk_core``
     - request to link training to bring the link to U0
   * - ``s_axi_*``
     - 
     -
     - ``aclk``
     - AXI4-Lite slave, 12-bit address, 32-bit data

``link_us_exit_req`` is high while the top holds a packet for the host and the
upstream link is not in U0 or its port is not up. ``link_dnK_exit_req`` is high while
partition K holds a packet for its device and the link is not in U0 or its port is
not up. Both are driven from ``clk_core`` outside every port reset, so a port with
its PCLK stopped can still be woken. Once the link is in U0 and its PCLK runs, the
port leaves its port reset as the specification describes, and the request falls
once the link reads U0 with its port up, or once nothing is held.

Link training keeps ``rx_valid`` low for its own ordered sets and passes the far end's
words from the far end's entry to U0 on. The specification ("Far end and link
training") gives the shortest time that link training spends out of U0, and the port
leaves its port reset well within it.

``scan_out`` is driven low in functional mode.

Partition ports
===============

``hub_port`` has ``clk_core``, ``pclk_dn``, ``rst_n``, ``test_mode``, ``scan_en``,
``scan_in[4:0]``, ``scan_out[4:0]``, the PIPE ports ``pipe_*`` and ``link_state``,
``link_exit_req`` as at the top for one port, and these ports to the top, all on
``clk_core``:

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - function
   * - ``down_valid``, ``down_ready``
     - in, out
     - 1
     - handshake of the top to partition stream
   * - ``down_data``
     - in
     - 32
     - word
   * - ``down_kind``
     - in
     - 2
     - 0 header word, 1 payload word, 2 good end, 3 abort end
   * - ``down_credit_hdr``
     - out
     - 1
     - a one-cycle pulse for each descriptor entry freed
   * - ``down_credit_buf``
     - out
     - 1
     - a one-cycle pulse for each transmit buffer freed
   * - ``up_valid``, ``up_ready``
     - out, in
     - 1
     - handshake of the partition to top stream
   * - ``up_data``
     - out
     - 32
     - word
   * - ``up_kind``
     - out
     - 2
     - as ``down_kind``
   * - ``up_credit``
     - in
     - 1
     - a one-cycle pulse for each packet that the top has delivered; with ``up_rewind``, a
       restart
   * - ``up_rewind``
     - in
     - 1
     - a one-cycle pulse: offer every unreleased packet again from the oldest; with
       ``up_credit``, offer again from the packet in progress
   * - ``cfg_enable``
     - in
     - 1
     - port enabled, quasi-static; while it is low the partition raises no exit
       request
   * - ``sts_port_up``
     - out
     - 1
     - the port reset is released and synchronized back
   * - ``sts_link_state``
     - out
     - 2
     - ``link_state`` synchronized into ``clk_core``
   * - ``sts_hdr_error``, ``sts_payload_error``, ``sts_retry``
     - out
     - 1
     - one-cycle pulses: a header answered with LBAD, a payload that ends bad (CRC-32,
       framing, length or DPPABORT) or is cut by a restart, an LBAD received. The
       payloads of ignored, repeated and dropped headers are not counted

Every partition output is driven by a register, and every input is registered
before use.

Partition streams
-----------------

A word moves when ``valid`` and ``ready`` are both high in a cycle. A packet on
``down_`` or ``up_`` is three header words (DW0, DW1, DW2), then for a data packet the
payload's data words (``ceil(length / 4)``, none for length 0) and one end word whose
data is 0. A packet without a payload has no end word. Header words carry no CRC:
each link computes its own.

The top holds ``DESC_DEPTH`` header credits and two buffer credits for each
partition after reset. A packet on ``down_`` takes one header credit, and a data
packet one buffer credit as well. The top sends nothing without them, and the
partition then keeps ``down_ready`` high whenever its ``clk_core`` domain is out of
reset. A data packet ended by an abort frees its buffer at once, without sending,
and returns its buffer credit.

Only good packets are offered on ``up_``, in order of arrival at the partition. The
partition holds at most four unreleased packets. ``up_credit`` releases the oldest.
After ``up_rewind`` the partition drops the packet that it is offering at the next
word, and its next word is the first header word of its oldest unreleased packet.
``up_credit`` and ``up_rewind`` together are a restart: the partition drops the packet in
the same way, and its next word is the first header word of that packet, which must be a
data packet whose payload it is still offering; the packets before it stay offered.
A restart releases nothing.

Registers
=========

Registers are 32 bits at word addresses. Writes take effect with their byte strobes.
A write to a read-only register, or to a counter, has the effect given. Unmapped
addresses read 0 and answer SLVERR, and writes to them are dropped with SLVERR. All
other responses are OKAY.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x000
     - ``ID``
     - RO
     - 0x54485542
     - identification
   * - 0x004
     - ``CTRL``
     - RW
     - 0x0000000F
     - 3:0 ``PORT_EN``, one bit per downstream port; 6:4 ``HUB_DEPTH``, the route string
       tier that this hub decodes (0 to 4; 5 to 7 read back as written, and every header
       is then dropped and counted); other bits read 0
   * - 0x008
     - ``PORT_STATUS``
     - RO
     - 0
     - bits 8K+3 to 8K for downstream port K: up, link state (two bits), exit
       requested, from the lowest bit. Bits 31:28 the same for the upstream port, and
       other bits read 0. A
       port restarts as its link leaves U0, so it reads up again while its link is
       still in U1 or U2
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - no function
   * - 0x010
     - ``DROP_COUNT``
     - RC
     - 0
     - headers dropped by the route decode or a disabled port, and data packets for a full
       port dropped unanswered while its places for displaced ERDYs are taken
   * - 0x014
     - ``US_ERROR_COUNT``
     - RC
     - 0
     - upstream headers answered with LBAD, payloads that end bad (CRC-32, framing, length
       or DPPABORT) or are cut by a restart, and LBADs received. The payloads of ignored,
       repeated and dropped headers are not counted
   * - 0x018
     - ``ERDY_COUNT``
     - RC
     - 0
     - ERDY packets taken into the upstream transmit path
   * - 0x020 + 0x10K
     - ``DOWN_PACKETS_K``
     - RC
     - 0
     - packets granted to port K
   * - 0x024 + 0x10K
     - ``UP_PACKETS_K``
     - RC
     - 0
     - packets of port K forwarded to the host (counted once, when released)
   * - 0x028 + 0x10K
     - ``NRDY_COUNT_K``
     - RC
     - 0
     - NRDY packets sent for port K
   * - 0x02C + 0x10K
     - ``ERROR_COUNT_K``
     - RC
     - 0
     - port K's ``sts_hdr_error``, ``sts_payload_error`` and ``sts_retry`` pulses

Counters (RC) are 32 bits, stop at 0xFFFFFFFF and count events of ``clk_core``. A
write of any value to a counter clears it. A write with any byte strobe set clears the
whole counter, and one with none leaves it.

Collisions
----------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - AXI read and write to one register in one cycle
     - both are taken. The read returns the value from before the write.
   * - write address before write data, or the reverse
     - either order is taken, and the write happens when both have arrived
   * - a new request while a response waits for ``bready`` or ``rready``
     - not taken until the response is accepted (one outstanding read and one
       outstanding write)
   * - a counter event in the cycle of a clearing write
     - the clear takes effect first and the event is counted, so the counter reads 1
   * - two counter events of one counter in one ``clk_core`` cycle
     - both are counted
   * - grant to a port and a buffer credit return from it in one cycle
     - both take effect; the credit count moves by the sum
   * - NRDY decision and a drain of that port in one cycle
     - the record is set when the endpoint state records the NRDY, and the ERDY follows
       as soon as the port has a free buffer; the drain is never missed
   * - two data packets to one endpoint entry in consecutive cycles
     - the second read sees the first write by bypass; the entry ends with the
       second packet's values
   * - NRDY and ERDY for one endpoint waiting together
     - the NRDY is always sent first

Testbench conventions
=====================

The top-level testbench fills the points that the specification leaves open as follows.

- A PCLK is stopped at its minimum length when no rising edge comes for 160 ns (one period and 152 ns), and a gap of 124 ns or less is not a stop. The run ``pauses``, and the end of the run ``stop_restart``, also have gaps of 129 to 148 ns, with no packet in flight, which the hub may or may not take as a stop. The PHY takes each of them as a restart, and the link leaves U0 at a random point of the gap.
- PhyStatus is a pulse of one to three PCLK cycles that comes at least 12 cycles after the clock restarts or ``rst_n`` rises, and the 16 cycles count from the first edge that captures it. After the last chip reset of the run ``resets`` it is one cycle at the second edge after ``rst_n`` rises, and in those pauses it starts on the second to fifth edge of the return of a gap of 129 to 148 ns, and on the 150th or 151st of a stop of 200 to 203 ns.
- The far end sends its advertisement once after each return to U0, in a cycle drawn for each restart from its own first U0 cycle to a few cycles past the hub's release, and link training never spends less than the shortest times out of U0 that the specification gives.
- The hub's advertisement starts within 8 PCLK cycles of the later of its port's release and the return to U0.
- A far end counts a packet as fully sent once the hub's PIPE input register has captured its last word.
- The far ends acknowledge a data packet header after its payload, as the hub does, except for two devices in the random run, which acknowledge at the header as USB 3.2 allows.
- DPPABORT is a whole word right after the last data word, whose bytes past the payload are then zero, and neither the CRC-32 nor DPPEND follows it.
- Every data packet carries a payload, and one of length 0 is DPPSTART, the CRC-32 word and DPPEND.
- A partition gives at most two credits and the upstream port at most four, and both give all of them whenever the hub holds nothing of that far end.
- Bits of an NRDY or ERDY header that the specification does not list are zero.
- A bad payload may add one or two to the error counter of its port, and a sequence error, an out-of-turn LCRD or a malformed link command at most one.
- A line error is injected into one transmission only, and the packet sent again is clean.
- The host keeps at most one data packet in flight for each endpoint, and sends a packet again as a new one after the ERDY that follows its NRDY.
- A data packet of another port passes a packet for the host when it starts at the host after that packet was complete at its partition and before that packet starts.
- The upstream transmitter holds a packet once its last word has been at its partition for its payload words plus 44 core cycles and the previous upstream packet started the held packet's payload words plus 20 core cycles before, and holds a credit 8 core cycles after the LCRD reached it. It holds none while a data packet that 15 data packets have passed has not yet started, since that packet's payload may then take the transmit ring (specification, 'Upstream').
- The runs ``upstream_long`` count, for their long packet, the data packets that passed it and were themselves complete after it.
- An AXI access waiting across the end of ``rst_n`` is taken at the first ``aclk`` edge that the slave allows.
- The hub sends nothing on a PIPE from the 12th PCLK cycle after its link leaves U0 until the link is back in U0, and nothing within its port reset.
- A read and a write presented in one cycle are both taken at one edge, and a write's data may be taken while an earlier write response waits, though its address may not.
