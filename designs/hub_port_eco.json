{
 "top": "hub_port",
 "files": [
  "build/eco/src/rtl/hub_pkg.sv",
  "build/eco/src/rtl/hub_desc_queue.sv",
  "build/eco/src/rtl/hub_link.sv",
  "build/eco/src/rtl/hub_link_core.sv",
  "build/eco/src/rtl/hub_link_group.sv",
  "build/eco/src/rtl/hub_link_pclk.sv",
  "build/eco/src/rtl/hub_payload_buf.sv",
  "build/eco/src/rtl/hub_pclk_monitor.sv",
  "build/eco/src/rtl/hub_pipe_rx.sv",
  "build/eco/src/rtl/hub_pipe_tx.sv",
  "build/eco/src/rtl/hub_port.sv",
  "build/eco/src/rtl/hub_port_if.sv",
  "build/eco/src/rtl/hub_port_reset.sv",
  "build/eco/src/rtl/hub_reset_repeat.sv",
  "build/eco/src/rtl/hub_reset_sync.sv",
  "build/eco/src/rtl/hub_sram_2p_256x32.sv",
  "build/eco/src/rtl/hub_sync.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk_core",
   "period_ns": 8.0,
   "target_ns": 8.0
  },
  {
   "port": "pclk_dn",
   "period_ns": 8.0,
   "target_ns": 8.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "bench": {
  "top": "hub_tb",
  "files": [
   "build/eco/src/rtl/hub_clock_gate.sv",
   "build/eco/src/rtl/hub_ep_state.sv",
   "build/eco/src/rtl/hub_erdy.sv",
   "build/eco/src/rtl/hub_regs.sv",
   "build/eco/src/rtl/hub_route.sv",
   "build/eco/src/rtl/hub_sched.sv",
   "build/eco/src/rtl/hub_sram_2p_256x16.sv",
   "build/eco/src/rtl/hub_top.sv",
   "build/eco/src/rtl/hub_up_arb.sv",
   "build/eco/src/rtl/hub_us_link.sv",
   "build/eco/src/tb/models/sg13g2_slgcp_1.v",
   "build/eco/src/tb/hub_tb_pkg.sv",
   "build/eco/src/tb/hub_tb_phy.sv",
   "build/eco/src/tb/hub_tb_link.sv",
   "build/eco/src/tb/hub_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco/src/tests/cases"
  ],
  "seconds": 40,
  "instance": "dut.u_port0",
  "plusargs": [
   "+test=workload",
   "+test=erdy",
   "+test=stop_restart +verilator+seed+6",
   "+test=resets +verilator+rand+reset+2 +verilator+seed+3",
   "+test=deferral",
   "+test=nrdy_erdy",
   "+test=errors",
   "+test=regs",
   "+test=burst",
   "+test=out_traffic",
   "+test=review",
   "+test=random +seed=1"
  ],
  "defines": [
   "ECO_SOURCE_CASES"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/hub_model.py",
 "macros": [
  "RM_IHPSG13_2P_256x32_c2_bm_bist"
 ],
 "platform": "ihp-sg13g2",
 "flow": {
  "config": "flow/hub_port/settings.tcl",
  "sdc": [
   "constraints/hub_port.func.sdc"
  ]
 },
 "goal": {
  "figure": null,
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": []
 }
}
