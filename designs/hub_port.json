{
 "top": "hub_port",
 "files": [
  "rtl/hub_pkg.sv",
  "rtl/hub_desc_queue.sv",
  "rtl/hub_link.sv",
  "rtl/hub_link_core.sv",
  "rtl/hub_link_group.sv",
  "rtl/hub_link_pclk.sv",
  "rtl/hub_payload_buf.sv",
  "rtl/hub_pclk_monitor.sv",
  "rtl/hub_pipe_rx.sv",
  "rtl/hub_pipe_tx.sv",
  "rtl/hub_port.sv",
  "rtl/hub_port_if.sv",
  "rtl/hub_port_reset.sv",
  "rtl/hub_reset_repeat.sv",
  "rtl/hub_reset_sync.sv",
  "rtl/hub_sram_2p_256x32.sv",
  "rtl/hub_sync.sv"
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
   "rtl/hub_clock_gate.sv",
   "rtl/hub_ep_state.sv",
   "rtl/hub_erdy.sv",
   "rtl/hub_regs.sv",
   "rtl/hub_route.sv",
   "rtl/hub_sched.sv",
   "rtl/hub_sram_2p_256x16.sv",
   "rtl/hub_top.sv",
   "rtl/hub_up_arb.sv",
   "rtl/hub_us_link.sv",
   "tb/models/sg13g2_slgcp_1.v",
   "tb/hub_tb_pkg.sv",
   "tb/hub_tb_phy.sv",
   "tb/hub_tb_link.sv",
   "tb/hub_tb.sv"
  ],
  "inc": [],
  "data": [
   "tests/cases"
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
