# Repair of the release 1.1 ECO on the extracted wires, as the flow's own ECO stage does it, but
# with every cell of the released block held: none is resized or moved, so only the cells that
# the ECO added and new repair buffers take part.
source [file join [file dirname [info script]] .. flow settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $report_dir/eco_drc.rpt
set_thread_count $route_threads

# Corners and modes, on the extracted wires of the routed block
# scan_en and test_mode stay free in func mode, so that the limits cover their trees.
foreach lib [concat $liberty_files $fast_liberty_files] { read_liberty $lib }
read_db $out_dir/route.odb
set ::scan_enables_free 1
set_mode func
set_mode shift
set scenes {func_slow func_fast shift_slow shift_fast}
define_scene func_slow -mode func -liberty $liberty_files
define_scene func_fast -mode func -liberty $fast_liberty_files
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $tree_estimate_layer
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $tree_layers

# Cells of the released block
set added [dict create]
foreach name [split [string trim [exec cat $out_dir/eco_cells.txt]] "\n"] { dict set added $name 1 }
set held {}
set held_places {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[dict exists $added [$inst getName]] || [[$inst getMaster] isBlock]} continue
  lappend held $inst
  lappend held_places [$inst getLocation]
  $inst setDoNotTouch 1
}

proc extract {} {
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $::out_dir/eco.spef
  read_spef $::out_dir/eco.spef
  set ::clock_tree_built 1
  read_sdc -mode func $::env(SDC)
  read_sdc -mode shift $::env(SDC_SHIFT)
}

# What is left: pins over a limit, and the worst setup and hold slack of each scene
proc limit_misses {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  llength [regexp -all -inline -line {\(VIOLATED\)} $text]
}
proc worst {side} {
  set worst ""
  foreach scene $::scenes {
    set slack [worst_slack -$side -scene $scene]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  return $worst
}
proc state {} {
  format "%d pins over slew, load or fanout; setup WNS %.1f ps, hold WNS %.1f ps" \
    [limit_misses] [worst max] [worst min]
}

extract
set limits_before [limit_misses]
set setup_before [worst max]
set hold_before [worst min]
set before [state]
set summary [open $report_dir/eco_summary.txt w]
puts $summary "Repair of the ECO, extracted, both modes at SS and FF, with the released cells held"
puts $summary "before: $before"

if {$limits_before == 0 && $setup_before >= 0 && $hold_before >= 0} {
  puts $summary "nothing to repair: the database goes on unchanged"
} else {
  # Repair
  # Cells keep their places unless a repair moves them. Each net with a pin on a new, resized
  # or moved cell loses its wires and is routed again, after an incremental global route.
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set_routing_layers -signal $signal_layers -clock $tree_layers
  foreach {layer adjustment} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  if {$limits_before > 0} {
    repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  }
  unset_dont_use $slvt_cells
  set_dont_use $dont_use_cells
  if {[worst max] < 0} { repair_timing -setup -skip_last_gasp }
  if {[worst min] < 0} { repair_timing -hold -hold_margin $extracted_hold_margin }
  set_dont_use $slvt_cells
  # Buffer insertion legalizes locally and can shift a held neighbour by a site: it goes back
  set statuses {}
  set put_back 0
  foreach inst $held place $held_places {
    if {[$inst getLocation] ne $place} {
      $inst setLocation {*}$place
      incr put_back
    }
    lappend statuses [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
  puts $summary "released cells shifted by the repair and put back: $put_back"
  detailed_placement
  foreach inst $held status $statuses {
    $inst setPlacementStatus $status
  }
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq \
        [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    incr changed
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] ne "NULL"} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} { incr rerouted }
  }
  set bottom_layer [lindex [split $signal_layers -] 0]
  set top_layer [lindex [split $signal_layers -] 1]
  detailed_route -output_drc $report_dir/eco_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
  set violations 0
  if {[file exists $report_dir/eco_drc.rpt]} {
    set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/eco_drc.rpt]]]
  }
  extract
  puts $summary "repaired: $changed cells new, resized or moved, $rerouted nets routed again"
  puts $summary "after: [state]"
  puts $summary "router violations after the ECO's detailed route: $violations"
  puts $summary "antenna violations after the ECO: [check_antennas -report_file $report_dir/antenna_eco.rpt]"
}
close $summary
puts [exec cat $report_dir/eco_summary.txt]
foreach inst $held { $inst setDoNotTouch 0 }
write_db $out_dir/eco.odb
