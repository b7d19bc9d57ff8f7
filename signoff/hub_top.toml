include = "signoff/hub_top.limits.toml"
design = "design.json"

# aclk is clk_core divided by two outside the block, with its rising edges on clk_core edges,
# and the constraints time the two together
related_clocks = [["aclk", "clk_core"]]

[vars]
out = "build/hub_top"
port_out = "build/hub_port"
port_report = "build/signoff/hub_port/report.json"

[files]
synth = "$out/synth/hub_top.v"
def = "$out/final.def"
gds = "$out/final.gds"

# committed pin order against the one just built
[[rebuilt]]
committed = "doc/pins/hub_top.pins.txt"
built = "$out/hub_top.pins.txt"

[[mode]]
name = "func"
sdc = ["constraints/hub_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hub_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# the partition, hardened at its own level
[[macro]]
name = "hub_port"
lef = "$port_out/hub_port.lef"
gds = "$port_out/final.gds"
lib = { slow = "$port_out/hub_port_slow.lib", typical = "$port_out/hub_port_typ.lib", fast = "$port_out/hub_port_fast.lib" }
report = "$port_report"

# drivers and loads at every port, and the budget of the remaining ports: scan, the
# exit requests, and every port in shift mode
[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# unread inputs
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "the registers are addressed by word, so the two byte address bits are never read"

# clock domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["link_us_state"]
to = ["u_us_link.u_link.u_pclk.u_sync_state.stage1", "u_us_link.u_port_reset.u_state_sync.stage1", "u_us_link.u_sync_state.stage1"]
reason = "the upstream link state from link training is asynchronous, and each domain that reads it takes it through its own two-flop synchronizer. The hold ends, the transmitter starts and the status changes only on two equal samples, so a move of both bits is never taken half done"

[[crossing]]
scheme = "other"
from = ["link_dn*_state"]
to = ["u_port*.link_state"]
reason = "each downstream link state goes straight to its partition, which synchronizes it into both of its clocks and lists those crossings in its own sign-off"

[[crossing]]
scheme = "synchroniser"
from = ["u_us_link.u_link.u_pclk.rx_acc_gray", "u_us_link.u_link.u_pclk.rx_end_gray", "u_us_link.u_link.u_pclk.tx_done_gray",
  "u_us_link.u_link.u_pclk.loaded", "u_us_link.u_link.u_pclk.replay_toggle", "u_us_link.u_link.u_pclk.hdr_error_toggle",
  "u_us_link.u_link.u_pclk.retry_toggle", "u_us_link.u_link.u_core.push_gray", "u_us_link.u_link.u_core.grant_gray",
  "u_us_link.u_link.u_core.go_toggle", "u_us_link.rx_write_gray", "u_us_link.tx_read_gray", "u_us_link.rd_gray",
  "u_us_link.u_port_reset.toggle", "u_us_link.u_port_reset.g_repeat[0].u_repeat.repeat_n"]
reason = "Gray-coded packet, header, credit and ring counts, event toggles and the loaded and released levels, each from one register into a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_us_link.u_link.u_pclk.sent", "u_us_link.u_link.u_pclk.seq_done", "u_us_link.u_link.u_pclk.seq_next",
  "u_us_link.u_link.u_pclk.ack_limit"]
reason = "transmit positions kept for the next restart, copied into clk_core through a two-flop synchronizer in each cycle of a session. The copy kept is the one written at the edge where the stop flag or the hold asserts the port reset, and it holds the positions sampled two edges earlier. The PCLK side stops the positions at its first sample of the link out of U0, at most three PCLK cycles after the move, and with the port up the hold rises five clk_core cycles after the move is seen, so the positions have been still for almost four clk_core cycles at that edge after a move out of U0, and for at least 17 after a PCLK stop (Taveuni-HUB specification, 'Crossings at a port reset'); the testbenches assert this at every copy taken"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_port*.rst_n"]
modes = ["func"]
reason = "the chip reset goes straight to each partition, where only the reset synchronizers take it, as the partition's own sign-off shows"

[[crossing]]
scheme = "other"
from = ["u_us_link.u_monitor.stop_flag", "u_us_link.u_port_reset.stopped_last"]
to = ["u_us_link.u_port_reset.status_since_stop"]
modes = ["func"]
reason = "the first clk_core cycle of a stop clears status_since_stop, one of the two flops that keep PhyStatus, through its reset pin, so that a restart cut by a second stop waits for a new PhyStatus. The clear is one gate of the stop flag and its copy from the cycle before, which can never move the gate both ways on one edge, so it does not glitch. A stop flag raised after the PCLK has come back, from a pause of 17 or 18 clk_core cycles, can release it against a PCLK edge, and status_since_pause, cleared while that clock was still stopped, then takes the edge cleanly (reset and restart document, 'Stop and restart'); hub_port_reset_tb cuts restarts after edges 2 to 7 and pauses the PCLK for 129 to 148 ns"

[[crossing]]
scheme = "other"
from = ["u_us_link.u_monitor.pause_flag"]
to = ["u_us_link.u_port_reset.status_since_pause"]
modes = ["func"]
reason = "The pause mark clears status_since_pause, the other flop that keeps PhyStatus, through its reset pin straight from one flop in clk_core. A pause long enough to raise the stop flag keeps its PCLK stopped from before the mark until at least three clk_core cycles after its release, and a shorter pause can release it against a PCLK edge only while status_since_stop takes that edge cleanly (reset and restart document, 'Stop and restart')."

[[crossing]]
scheme = "reset"
from = ["rst_n", "u_us_link.u_monitor.stop_flag", "u_us_link.u_port_reset.hold_q"]
modes = ["func"]
reason = "the chip reset, the stop flag and the hold clear only the reset synchronizers of each domain, which release on their own clock"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "the tester holds rst_n released through scan shift, and test_mode bypasses the reset synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_us_link.u_link.u_core.hdr_q", "u_us_link.u_link.u_core.tag_q", "u_us_link.u_link.u_core.void_q"]
reason = "header FIFO entries, written before the push count moves and read in pclk_us only below the synchronized push count. Void marks change only while the PCLK side waits for the synchronized go toggle"

[[crossing]]
scheme = "qualified"
from = ["u_us_link.u_link.u_pclk.acc_header", "u_us_link.u_link.u_pclk.acc_payload", "u_us_link.u_link.u_pclk.end_good",
  "u_us_link.u_link.u_pclk.end_words", "u_us_link.u_link.u_pclk.end_payload"]
reason = "records of accepted headers and packet ends, written before the Gray packet counts move and read in clk_core only once the synchronized counts show them"

[[crossing]]
scheme = "static"
from = ["u_us_link.u_link.u_core.base", "u_us_link.u_link.u_core.load_rx_seq", "u_us_link.u_link.u_core.load_tx_sent",
  "u_us_link.u_link.u_core.load_seq_done", "u_us_link.u_link.u_core.load_seq_next", "u_us_link.u_link.u_core.load_ack_limit",
  "u_us_link.read_base", "u_us_link.write_base"]
gated_by = ["u_us_link.u_port_reset.g_repeat[0].u_repeat.repeat_n", "u_us_link.u_port_reset.g_repeat[1].u_repeat.repeat_n",
  "u_us_link.u_port_reset.g_repeat[2].u_repeat.repeat_n", "u_us_link.u_link.u_pclk.loaded", "u_us_link.ring_loaded", "u_us_link.write_loaded"]
reason = "loaded by clk_core only at the end of a session, while the pclk_us side is held in its port reset, and static until the release has been synchronized back. The pclk_us side takes them in its first cycle after the release"
