# Floorplan of haarlem_ce: outline, rows, tracks, SRAMs, pins and scan flops
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set_thread_count $threads

# Design
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $liberty_files { read_liberty $lib }
read_verilog $::env(NETLIST)
link_design haarlem_ce
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl

# Notched outline
set die_outline [list 0 0 $die_width 0 $die_width $notch_y $notch_x $notch_y $notch_x $die_height 0 $die_height]
set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$die_width - $core_margin}]
set core_top [expr {$die_height - $core_margin}]
set core_notch_x [expr {$notch_x - $core_margin}]
set core_notch_y [expr {$notch_y - $core_margin}]
set core_outline [list $core_left $core_bottom $core_right $core_bottom $core_right $core_notch_y \
  $core_notch_x $core_notch_y $core_notch_x $core_top $core_left $core_top]
initialize_floorplan -die_area $die_outline -core_area $core_outline -site $site
source $platform_dir/openRoad/make_tracks.tcl

# Notch keep-out
# The notch lies outside the die, which keeps rows and pins out of it. Wires and power
# straps need an obstruction over it on every routing and cut layer.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
proc to_dbu {value} { expr {round($value * $::dbu)} }
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  odb::dbObstruction_create $block $layer [to_dbu $notch_x] [to_dbu $notch_y] \
    [to_dbu $die_width] [to_dbu $die_height]
}

# SRAMs
# Words of a transmitter rotate over its four grid SRAMs, which face each other in pairs
# of columns across one channel: west columns are mirrored so their pins face east.
proc masters_named {name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $name} { lappend found [$inst getName] }
  }
  lsort -dictionary $found
}
set grid_srams [masters_named fakeram7_256x256]
set coef_srams [masters_named fakeram_256x128]
if {[llength $grid_srams] != 8 || [llength $coef_srams] != 1} {
  error "expected 8 grid SRAMs and 1 coefficient SRAM, found [llength $grid_srams] and [llength $coef_srams]"
}

foreach name $grid_srams index {0 1 2 3 4 5 6 7} {
  set transmitter [expr {$index / 4}]
  set column [expr {2 * $transmitter + $index % 2}]
  set y [expr {$index % 4 < 2 ? $grid_top_y : $grid_bottom_y}]
  set orientation [expr {$column % 2 == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [lindex $grid_column_x $column] $y] \
    -orientation $orientation -exact
}
place_macro -macro_name [lindex $coef_srams 0] -location [list $coef_sram_x $coef_sram_y] \
  -orientation MY -exact
foreach name [concat $grid_srams $coef_srams] {
  [$block findInst $name] setPlacementStatus FIRM
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

# Pins
proc bus_bits {prefix fields} {
  set bits {}
  foreach {field width} $fields {
    for {set i 0} {$i < $width} {incr i} {
      lappend bits [expr {$width == 1 ? "$prefix$field" : "$prefix$field\[$i\]"}]
    }
  }
  return $bits
}
set cbus_fields {i 12 q 12 index 15 channel 3 valid 1 sos 1 eos 1 header 19}
set x $cbus_pin_x
foreach in_pin [bus_bits cbus_in_ $cbus_fields] out_pin [bus_bits cbus_out_ $cbus_fields] {
  place_pin -pin_name $in_pin -layer $pin_layer_vertical -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name $out_pin -layer $pin_layer_vertical -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $cbus_pin_pitch}]
}

set est_pins [bus_bits est_ {valid 1 sos 1 eos 1 error 1 index 15 h1_i 12 h1_q 12 h2_i 12 h2_q 12}]
set y [expr {$coef_sram_y + $sram_height / 2 - [llength $est_pins] * $pin_pitch_east / 2}]
foreach pin $est_pins {
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list $die_width $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch_east}]
}

set west_pins [concat [bus_bits scan_ {in 16 out 16 en 1}] test_mode rst_n clk presetn pclk \
  [bus_bits apb_ {psel 1 penable 1 pwrite 1 paddr 12 pwdata 32 prdata 32 pready 1 pslverr 1}]]
set y [expr {($grid_bottom_y - [llength $west_pins] * $pin_pitch_west) / 2}]
foreach pin $west_pins {
  place_pin -pin_name $pin -layer $pin_layer_horizontal -location [list 0 $y] -force_to_die_boundary
  set y [expr {$y + $pin_pitch_west}]
}

# Scan flops
source [file join [file dirname [info script]] scan_swap.tcl]

report_design_area
write_db $out_dir/floorplan.odb
