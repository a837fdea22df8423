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

# Port drivers and loads, and the ports that the specification gives no budget
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

[[timing.port]]
name = ["scan_in*", "scan_en", "test_mode"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_pct = [0, 50]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
