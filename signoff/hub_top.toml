include = "signoff/hub_top.limits.toml"
design = "design.json"

[files]
synth = "build/hub_top/synth/hub_top.v"
def = "build/hub_top/final.def"
gds = "build/hub_top/final.gds"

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
