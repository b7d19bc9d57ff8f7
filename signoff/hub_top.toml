include = "signoff/hub_top.limits.toml"
design = "design.json"

[vars]
out = "build/hub_top"
port_out = "build/hub_port"
port_report = "build/signoff/hub_port/report.json"

[files]
synth = "$out/synth/hub_top.v"
def = "$out/final.def"
gds = "$out/final.gds"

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
