# Sign-off configuration of release 1.4: the metal-only fix of the routed 1.2 block, judged
# on the 1.2 copy's RTL, bench and vectors, since the netlist is that of 1.2
include = "signoff/haarlem_ce.limits.toml"
design = "eco/release_1_2/design.json"

# The synthesis of the 1.2 copy, to which the netlist is proved equal
[files]
synth = "build/haarlem_ce_eco12/synth/haarlem_ce.v"
def = "build/haarlem_ce_eco14/final/haarlem_ce.def"
gds = "build/haarlem_ce_eco14/final/haarlem_ce.gds"

# The released 1.2 block is the start. Only the wiring of three signal nets changes: every
# cell, fill included, keeps its master and place, and the power grid's layers keep every shape.
[frozen]
start = "build/haarlem_ce_eco12/final/haarlem_ce.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.4 is a metal-only fix of the 1.2 block: three nets that 1.2 routed one track from clock via metal are routed again to the clock rule's spacing, and M8, M9 and their vias carry the chip's power grid"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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

# The carrier bus drives the cbus_in pin of the instance above
[[timing.port]]
name = "cbus_out_*"
load_ff = 20.0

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

# APB byte addresses are word-aligned
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are 32-bit words, so byte-address bits 1:0 are ignored as the interface states"

# Crossings between pclk and clk
[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage"]
reason = "presetn enters the pclk domain through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clk_reset.stage", "u_registers.u_pclk_side.u_clk_reset_sync.meta"]
reason = "rst_n enters the clk domain through its reset synchronizer, and the pclk side through a two-flop synchronizer that tells it the clk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_registers.u_pclk_side.request", "u_registers.u_clk_side.acknowledge", "u_registers.u_clk_side.reload"]
reason = "request and acknowledge of the four-phase handshake, and the reload request after rst_n, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_pclk_side.request_command", "u_registers.u_pclk_side.request_data", "u_registers.u_pclk_side.coef_data"]
reason = "the pclk side holds command, data and coefficient word while the request is up, and the clk side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.u_clk_side.answer_word", "u_registers.u_clk_side.answer_coef", "u_registers.u_clk_side.answer_error"]
reason = "the clk side holds its answer while the acknowledge is up, and the pclk side takes it only after the synchronized acknowledge"
