# Layout settings of haarlem_ce

# Every stage
# A fixed thread count keeps runs repeatable to the byte.
set threads 4
set port_buffer_cell BUFx2_ASAP7_75t_L

# Platform and libraries
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram7_256x256.lef $lef_dir/fakeram_256x128.lef]

# Slow corner only, as placement repairs setup alone. The SRAMs have a typical view, which
# the constraints derate.
set liberty_files {}
foreach vt {LVT SLVT} {
  lappend liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib

# Cells that steps may not choose
# RVT is read only for the clock gates of the RTL. SLVT stays barred for repair_design and is
# freed for repair_timing, which swaps a cell to SLVT only on a late path.
set dont_use_cells {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  ICG* DHL* DLL*
}
set slvt_cells *_ASAP7_75t_SL

# Floorplan, in um
# The die is a rectangle 1.2 times as tall as wide with a notch of a quarter of the width by
# 0.4 of it cut from the north-east corner. Sizes snap to the site (0.054) and the row
# (0.270), so rows fill the core exactly. The width sets cells, taps and SRAMs at about
# 54% of the notched core. The frozen RTL places with 34,600 um2 of them and routes with
# 35,400 (fill and decaps left out), and the placed DEF (in CI) and the routed one (at
# sign-off) are each held within a point of 54%, so the core is sized for their mean of
# 35,000 um2: 35,000 / 0.54 = 64,800 um2, which W = 244.9 (4,536 sites) gives. It read
# 53.4% placed and 54.7% routed.
proc snap {value step} { format %.3f [expr {round($value / $step) * $step}] }
set site asap7sc7p5t
set die_width 244.944
set die_height [snap [expr {1.2 * $die_width}] 0.27]
set notch_width [snap [expr {$die_width / 4}] 0.054]
set notch_height [snap [expr {0.4 * $die_width}] 0.27]
set notch_x [expr {$die_width - $notch_width}]
set notch_y [expr {$die_height - $notch_height}]
set core_margin 1.08
set macro_halo 1.0
set row_halo 1.08

# Grid SRAMs: four columns of two west of the notch, numbered west to east. Columns 0 and
# 1 hold the first transmitter and face each other across a pin channel, as do 2 and 3.
# The carrier bus band runs between columns 1 and 2, where only backs of SRAMs meet.
set grid_sram_width 33.25
set sram_height 84.0
set grid_west_gap 1.08
set grid_notch_gap 3.0
set grid_top_gap 2.0
set cbus_band_width 10.0
set grid_west [expr {$core_margin + $grid_west_gap}]
set grid_east [expr {$notch_x - $core_margin - $grid_notch_gap}]
set pin_channel [expr {($grid_east - $grid_west - 4 * $grid_sram_width - $cbus_band_width) / 2}]
set grid_column_x {}
foreach offset [list 0 [expr {$grid_sram_width + $pin_channel}] \
    [expr {2 * $grid_sram_width + $pin_channel + $cbus_band_width}] \
    [expr {3 * $grid_sram_width + 2 * $pin_channel + $cbus_band_width}]] {
  lappend grid_column_x [snap [expr {$grid_west + $offset}] 0.054]
}
# SRAM pins sit on the M4 track grid when the macro's y is a multiple of 0.048
set grid_top_y [snap [expr {floor(($die_height - $core_margin - $grid_top_gap - $sram_height) / 0.048) * 0.048}] 0.048]
# The rows stand 0.096 apart: abutted, each upper SRAM's rd_out[0] pin lies 0.048 from the
# lower SRAM's obstruction on M4, where the rules want 0.072.
set grid_bottom_y [snap [expr {$grid_top_y - $sram_height - 0.096}] 0.048]

# Coefficient SRAM under the notch, mirrored so that its pins face the estimate port
set coef_sram_x [snap [expr {$notch_x + 0.27}] 0.054]
set coef_sram_y [snap [expr {floor(($notch_y - $core_margin - $grid_top_gap - $sram_height) / 0.048) * 0.048}] 0.048]

# Pins: the carrier bus centred in its band on M5 tracks, the rest spread on M4
set cbus_pin_pitch 0.144
set cbus_band_x [expr {[lindex $grid_column_x 1] + $grid_sram_width}]
set cbus_pin_x [snap [expr {floor(($cbus_band_x + ($cbus_band_width - 63 * $cbus_pin_pitch) / 2 - 0.012) / 0.048) * 0.048 + 0.012}] 0.001]
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_pitch_west 0.576
set pin_pitch_east 0.576

# Scan-enable tree, built by location after the first global placement (flow/scan_tree.tcl)
# From the SE pins up, each level's buffer and most loads. The last level repeats up to a
# single buffer, which the port's buffer drives.
set scan_tree_levels {{BUFx4f_ASAP7_75t_L 24} {BUFx6f_ASAP7_75t_L 12} {BUFx12f_ASAP7_75t_L 12}}
set scan_tree_root BUFx12f_ASAP7_75t_L

# Feedthrough register fence, halfway up the band
set feedthrough_fence_height 10.0

# Power grid
set tap_distance 25

# Placement
set place_density 0.60
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25

# Clock tree
# The fast corner's views; the SRAMs have one typical view, which both corners use.
set fast_liberty_files {}
foreach vt {LVT SLVT} {
  lappend fast_liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz
}
lappend fast_liberty_files $lib_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
  $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib

# Trunks run on M5 and M6 at twice the width and spacing, and are estimated as M5, whose
# resistance is under half of the platform's clock wire value. Leaf nets keep the signal layers.
set tree_layers M5-M6
set tree_estimate_layer M5
set tree_rule_layers M5:M6
set tree_buffers {BUFx4_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set tree_root_buffer BUFx12f_ASAP7_75t_SL
set tree_max_skew 60
set tree_insertion_limit 350
set tree_skew_limit 80

# SRAM clock pins lead the register leaves, so that their inputs, driven about 29 ps after
# a register's clock, meet the macro's 50 ps of hold at the fast corner (review finding R9).
set sram_clock_lead 40
set sram_clock_tolerance 8
set sram_clock_buffer BUFx12f_ASAP7_75t_SL
# um of wire from tree point to pin that weighs as much as 1 ps of miss
set sram_clock_reach 20.0

# Repair after the tree: hold in ps, and shares of the slew and load limits kept in hand for
# the routes to come, which the enable nets of the clock gates need
set hold_margin 10
set repair_slew_margin 20
set repair_cap_margin 20

# Routing
# Eight threads at a fixed count keep the detailed route repeatable.
set route_threads 8
# At 0.15 and above, global routing overflowed in the pin channels between the grid SRAMs,
# where the upper SRAMs' read buses pass the lower ones' write data pins.
set route_layer_adjustments {M2-M7 0.12}
set route_seed 0
set antenna_margin 10
# Hold margins in ps, on global routes and on the extracted wires
set route_hold_margin 10
set extracted_hold_margin 5

# Fill
# Decaps take the gaps they fit, largest first, and plain fillers the rest of every row. The
# filler placer matches the threshold implant of the neighbours, so each flavour in use has
# its own fillers.
set fill_cells {}
foreach vt {L SL R} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
set physical_cells {TAPCELL_ASAP7_75t_* DECAP* FILLER*}
