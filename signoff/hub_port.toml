include = "signoff/hub_port.limits.toml"
design = "designs/hub_port.json"

[files]
synth = "build/hub_port/synth/hub_port.v"
def = "build/hub_port/final.def"
gds = "build/hub_port/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hub_port.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hub_port.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after the floorplan"
