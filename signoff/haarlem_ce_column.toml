# Sign-off configuration of the column: two instances of the release 1.5 block
# abutted and merged flat
include = "signoff/haarlem_ce_column.limits.toml"
design = "column/design.json"

# The 1.5 synthesis twice under the column's own wrapper, and the merged layout
[files]
synth = "build/column/synth/haarlem_ce_column.v"
def = "build/column/final/haarlem_ce_column.def"
gds = "build/column/final/haarlem_ce_column.gds"

[[mode]]
name = "func"
sdc = ["constraints/haarlem_ce_column_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/haarlem_ce_column_shift.sdc"]

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram_256x128"

# Scan chains of both instances are stitched after placement
[[inserted]]
hold = { scan_lower_en = 0, test_mode_lower = 0, scan_upper_en = 0, test_mode_upper = 0 }
ports = ["scan_lower_in*", "scan_lower_out*", "scan_upper_in*", "scan_upper_out*"]
stage = "layout"
reason = "each instance's scan flops are swapped in after its floorplan and chained after its first global placement"

# Port drivers and loads as for one instance, and the ports that the specification gives no budget
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3.0

# The carrier bus leaving the upper instance drives the cbus_in pin of the instance above
[[timing.port]]
name = "cbus_out_*"
load_ff = 20.0

[[timing.port]]
name = ["scan_lower_in*", "scan_lower_en", "test_mode_lower", "scan_upper_in*", "scan_upper_en", "test_mode_upper"]
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = ["scan_lower_out*", "scan_upper_out*"]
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
names = ["apb_lower_paddr[0]", "apb_lower_paddr[1]", "apb_upper_paddr[0]", "apb_upper_paddr[1]"]
reason = "registers are 32-bit words, so byte-address bits 1:0 are ignored as the interface states"


# Crossings between pclk and clk, the same in each instance
[[crossing]]
scheme = "reset"
from = ["presetn_lower"]
to = ["u_lower/u_pclk_reset.stage"]
reason = "presetn enters the pclk domain through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n_lower"]
to = ["u_lower/u_clk_reset.stage", "u_lower/u_registers.u_pclk_side.u_clk_reset_sync.meta"]
reason = "rst_n enters the clk domain through its reset synchronizer, and the pclk side through a two-flop synchronizer that tells it the clk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_lower/u_registers.u_pclk_side.request", "u_lower/u_registers.u_clk_side.acknowledge", "u_lower/u_registers.u_clk_side.reload"]
reason = "request and acknowledge of the four-phase handshake, and the reload request after rst_n, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_lower/u_registers.u_pclk_side.request_command", "u_lower/u_registers.u_pclk_side.request_data", "u_lower/u_registers.u_pclk_side.coef_data"]
reason = "the pclk side holds command, data and coefficient word while the request is up, and the clk side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_lower/u_registers.u_clk_side.answer_word", "u_lower/u_registers.u_clk_side.answer_coef", "u_lower/u_registers.u_clk_side.answer_error"]
reason = "the clk side holds its answer while the acknowledge is up, and the pclk side takes it only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["presetn_upper"]
to = ["u_upper/u_pclk_reset.stage"]
reason = "presetn enters the pclk domain through its two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n_upper"]
to = ["u_upper/u_clk_reset.stage", "u_upper/u_registers.u_pclk_side.u_clk_reset_sync.meta"]
reason = "rst_n enters the clk domain through its reset synchronizer, and the pclk side through a two-flop synchronizer that tells it the clk domain is in reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_upper/u_registers.u_pclk_side.request", "u_upper/u_registers.u_clk_side.acknowledge", "u_upper/u_registers.u_clk_side.reload"]
reason = "request and acknowledge of the four-phase handshake, and the reload request after rst_n, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_upper/u_registers.u_pclk_side.request_command", "u_upper/u_registers.u_pclk_side.request_data", "u_upper/u_registers.u_pclk_side.coef_data"]
reason = "the pclk side holds command, data and coefficient word while the request is up, and the clk side takes them only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_upper/u_registers.u_clk_side.answer_word", "u_upper/u_registers.u_clk_side.answer_coef", "u_upper/u_registers.u_clk_side.answer_error"]
reason = "the clk side holds its answer while the acknowledge is up, and the pclk side takes it only after the synchronized acknowledge"

# The block is drawn by the block's own configurations, and the column adds only connections,
# which the faults below plant. Keeping the block's top keeps every module under it.
[[mutants.keep]]
module = "haarlem_ce"
reason = "the released 1.5 block, whose own sign-off draws its mutants"

[[fault]]
patch = "column/faults/swapped_bus.patch"
fails = "bench"

[[fault]]
patch = "column/faults/dropped_bus.patch"
fails = "bench"
