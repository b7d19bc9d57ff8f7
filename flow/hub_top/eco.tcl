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
