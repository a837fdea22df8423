# Routing of haarlem_ce: global route, antenna repair and detailed route on M2 to M7
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $report_dir/route_congestion.rpt $report_dir/route_congestion_repaired.rpt $report_dir/route_drc_first.rpt \
  $report_dir/route_drc.rpt
set_thread_count $route_threads

# Corners and modes
# The constraints are read once the wires are estimated from the global routes, so that the
# port delays count from the register nearest the mean clock arrival with those wires.
foreach lib [concat $liberty_files $fast_liberty_files] { read_liberty $lib }
read_db $out_dir/cts.odb
# scan_en and test_mode stay free in func mode, so that every repair sees their trees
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

# Global route
# M8 and M9 belong to the chip's grid, so signals stop at M7 and the tree's trunks keep to
# M5 and M6.
set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt

# Repair on global routes
# The routed wires shorten some hold paths that the placement estimates took as longer.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin $route_hold_margin
set_dont_use $slvt_cells
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/route_congestion_repaired.rpt

estimate_parasitics -global_routing
proc overflow_edges {report} {
  if {![file exists $report]} { return 0 }
  llength [regexp -all -inline -line {^violation type:} [exec cat $report]]
}
set summary [open $report_dir/route_summary.txt w]
puts $summary "global route on $signal_layers, trunks on $tree_layers: gcell edges over capacity\
  [overflow_edges $report_dir/route_congestion.rpt], after repair [overflow_edges $report_dir/route_congestion_repaired.rpt]"
foreach scene $scenes {
  puts $summary [format "%-11s at global route: setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" \
    $scene [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}

# Antennas
# The kit's LEFs carry no antenna rules yet, so the check finds nothing to repair.
set antenna_nets [check_antennas -report_file $report_dir/antenna_global.rpt]
if {$antenna_nets > 0} { repair_antennas -ratio_margin $antenna_margin -jumper_only }
puts $summary "antenna violations at global route: $antenna_nets"

# Detailed route
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/route_drc_first.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1

# Hold on extracted wires
# Extraction takes up to about 10 ps of hold from paths that met it on global routes. A
# last repair on the extracted wires mends those; the nets of new and moved cells lose
# their wires and are routed again.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
read_spef $out_dir/route.spef
set block [ord::get_db_block]
set places [dict create]
foreach inst [$block getInsts] { dict set places [$inst getName] [$inst getLocation] }
global_route -start_incremental
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -hold -hold_margin $extracted_hold_margin
set_dont_use $slvt_cells
detailed_placement
set rerouted 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "hold on extracted wires: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1

set violations 0
if {[file exists $report_dir/route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/route_drc.rpt]]]
}
puts $summary "router violations after detailed route: $violations"
puts $summary "antenna violations after detailed route: [check_antennas -report_file $report_dir/antenna_detailed.rpt]"
close $summary
puts [exec cat $report_dir/route_summary.txt]

write_db $out_dir/route.odb
