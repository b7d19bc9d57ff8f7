# hold repair of the ECO: scan links in the scheduler whose hold at the fast corner falls below 0
# with the coupling of clock and reset nets bounded (flat timing of release 1.1, worst -0.021 ns),
# each fed through a spare buffer
set ::env(ECO_HOLD_BUFFER) sg13g2_buf_2
# the nearest free buffers lie 500 to 650 um from these flops, which only adds to the delay
set ::env(ECO_HOLD_REACH) 700
set ::env(ECO_HOLD_PINS) {
  {u_sched.queue_header[2][1][48]$_DFFE_PP_/SCD}
  {u_sched.wait_header[2][57]$_DFFE_PP_/SCD}
  {u_sched.wait_header[2][356]$_DFFE_PP_/SCD}
  {u_sched.wait_header[2][241]$_DFFE_PP_/SCD}
}

# the router finds no access to this spare's output with its neighbours' wires held
set ::env(ECO_SPARE_EXCLUDE) {spare_21_buf_2_0}

# the header store fix needs about 200 cells beside the upstream receiver, and the spares there
# hold 100 gates of fixed kinds, so cells that no spare near their own place offers go into free
# fill (a placement ECO)
set ::env(ECO_PLACE_NEW) 1

# the new cells of a placement ECO need not be of the spares' kinds, so the cone is mapped onto
# common logic cells for fewer levels: the header store fix, mapped onto the spares' kinds alone,
# missed setup by 1.26 ns through twelve of them
set ::env(ECO_CELLS) {
  sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_buf_2 sg13g2_buf_4
  sg13g2_nand2_1 sg13g2_nand2_2 sg13g2_nand3_1 sg13g2_nand4_1 sg13g2_nand2b_1
  sg13g2_nor2_1 sg13g2_nor2_2 sg13g2_nor3_1 sg13g2_nor4_1 sg13g2_nor2b_1
  sg13g2_and2_1 sg13g2_and3_1 sg13g2_and4_1 sg13g2_or2_1 sg13g2_or3_1 sg13g2_or4_1
  sg13g2_a21oi_1 sg13g2_a21oi_2 sg13g2_a21o_1 sg13g2_o21ai_1 sg13g2_a22oi_1 sg13g2_a221oi_1
  sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_xnor2_1
}

# registers whose next state the cone stage builds anew from the new netlist rather than through
# substitutions: with release 1.1's synthesized netlist as its model, substitutions that its
# random patterns passed made them differ in the sign-off's equivalence check
set ::env(ECO_REBUILD) {
  u_us_link.end_head* u_us_link.rx_taken*
}
