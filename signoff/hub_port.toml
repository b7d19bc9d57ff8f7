include = "signoff/hub_port.limits.toml"
design = "designs/hub_port.json"

[vars]
out = "build/hub_port"

[files]
synth = "$out/synth/hub_port.v"
def = "$out/final.def"
gds = "$out/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hub_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hub_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# in the top's RTL, which the partition's bench runs around it
[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"

# the partition's own port budgets, set by the top's timing of each interface
[[timing.port]]
name = "pipe_*"
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
against = "pin"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]
driver = "sg13g2_buf_4"
load_ff = 10
