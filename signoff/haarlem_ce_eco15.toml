# Sign-off configuration of release 1.5: the functional ECO on the routed 1.4 block, judged on
# the 1.5 copy's RTL, bench and vectors
include = "signoff/haarlem_ce.limits.toml"
design = "eco/release_1_5/design.json"

# The synthesis of the 1.5 copy, from which the change was taken
[files]
synth = "build/haarlem_ce_eco15/synth/haarlem_ce.v"
def = "build/haarlem_ce_eco15/final/haarlem_ce.def"
gds = "build/haarlem_ce_eco15/final/haarlem_ce.gds"

# The released 1.4 block is the start: its pins, pin order and outline stay, no start cell
# moves, and the power grid's layers keep every shape
[frozen]
start = "build/haarlem_ce_eco14/final/haarlem_ce.def"
keep = ["pins", "pin_order", "outline", "placement"]
layers = ["M8", "M9", "V7", "V8"]
# Gates of the old cones of the changed registers that drive nothing after the change
except = ["_061670_", "_063166_", "_063169_", "_063170_", "_063171_", "_063172_", "_063173_",
  "_063174_", "_063177_", "_063180_", "_063181_", "_063182_", "_063184_", "_063185_",
  "_063186_", "_063188_", "_063190_", "_063192_", "_063193_", "_063194_", "_063195_",
  "_063196_", "_063197_", "_063199_", "_063200_", "_063201_", "_063202_", "_063204_",
  "_063205_", "_063206_", "_063207_", "_063210_", "_063211_", "_063212_", "_063213_",
  "_063214_", "_063220_", "_063221_", "_063222_", "_063223_", "_063224_", "_078233_",
  "_091818_", "_091819_", "_091820_", "_091821_", "_091830_", "_091831_", "_091832_",
  "_091833_", "_091834_", "_091835_", "_091836_", "_091837_", "_092387_", "_092802_",
  "_092803_", "_092804_", "_092805_", "_092806_", "_092807_", "_092808_", "_092809_",
  "_092810_", "_092811_", "_092812_", "_092813_", "_092814_", "_092815_", "_092816_",
  "_092817_", "_092818_", "_092819_", "_092820_", "_092821_", "_092822_", "_092823_",
  "_093016_", "_093018_", "_093073_", "_093074_", "_093075_", "_093137_", "_093157_",
  "_093158_", "_093159_", "_093210_", "_093306_", "_093307_", "_093308_", "_093309_",
  "_093310_", "_093335_", "_093336_", "_093341_", "_093349_", "_093356_", "remap5876",
  "remap5877", "remap5878"]
reason = "release 1.5 is a functional ECO on the routed 1.4 block, which the chip has already placed; the 100 cells removed are the old logic of the changed registers, left without loads by the change and taken out, and M8, M9 and their vias carry the chip's power grid"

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
