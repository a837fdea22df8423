# Sign-off configuration of the Haarlem-CE block
include = "signoff/haarlem_ce.limits.toml"
design = "design.json"

[files]
synth = "build/haarlem_ce/synth/haarlem_ce.v"
def = "build/haarlem_ce/final/haarlem_ce.def"
gds = "build/haarlem_ce/final/haarlem_ce.gds"

[[mode]]
name = "func"
sdc = ["constraints/haarlem_ce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haarlem_ce_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after the first global placement"
