# Release 1.2 metal-only route: the nets of the change alone, with every other wire held
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] change_apply.tcl]
source [file join [file dirname [info script]] wires.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $report_dir/metal_route_drc.rpt
# Four threads, not the route stage's eight, as the machine is shared; the count stays fixed,
# so the route is repeatable.
set_thread_count $threads
set started [clock milliseconds]

read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Change
# A changed net keeps its wires: the incremental global route takes off the parts that served
# a pin it lost, and the detailed route goes on from the rest, so the change draws fewer
# shapes. WHOLE_NETS=1 routes the changed nets from scratch instead.
global_route -start_incremental
set changed [change_apply $block $::env(CHANGE_TCL)]
set record [open $out_dir/changed_nets.txt w]
puts $record [join $changed "\n"]
close $record
puts "nets with changed pins: [join $changed { }]"
if {[info exists ::env(WHOLE_NETS)] && $::env(WHOLE_NETS)} {
  foreach name $changed {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
}
global_route -end_incremental -congestion_report_file $report_dir/metal_route_congestion.rpt

# Hold
# The router moves loaded wires to make way, dont_touch or not, and it leaves special nets
# alone. Each other net is therefore made special for the route, its wire replaced by the
# same shapes as special wires, and its wire is built again from a record afterwards. The
# router counts a net that keeps both kinds as shorted with itself at every via.
proc hold_net {net} {
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getVia] }
      set outline [$via getBBox]
      odb::dbSBox_create $swire $via [expr {[$shape xMin] - [$outline xMin]}] \
        [expr {[$shape yMin] - [$outline yMin]}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy [$net getWire]
}

set hold_start [clock milliseconds]
set held {}
set held_wires [dict create]
set changed_set [dict create]
foreach name $changed { dict set changed_set $name 1 }
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_set [$net getName]]} continue
  if {[$net getWire] ne "NULL"} {
    dict set held_wires [$net getName] [wire_steps $net]
    hold_net $net
  }
  $net setSpecial
  lappend held $net
}
puts [format "held for the route: %d nets, %d of them with wires, %.1f s" [llength $held] \
  [dict size $held_wires] [expr {([clock milliseconds] - $hold_start) / 1000.0}]]

# Detailed route
# Without timing, so that no antenna cure can add a repeater.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
set route_start [clock milliseconds]
detailed_route -output_drc $report_dir/metal_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -no_timing -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
set violations 0
if {[file exists $report_dir/metal_route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/metal_route_drc.rpt]]]
}

# Antennas on the routed change, while the rest is still held
set antenna_nets {}
foreach name $changed {
  if {[check_antennas -net $name] > 0} { lappend antenna_nets $name }
}

# Release
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
dict for {name steps} $held_wires {
  wire_build $block [$block findNet $name] $steps
}

set summary [open $report_dir/metal_route_summary.txt w]
puts $summary "change: $::env(CHANGE_TCL)"
puts $summary "nets with changed pins: [llength $changed] ([join $changed { }])"
puts $summary "other nets held: [llength $held]"
puts $summary [format "detailed route: %.1f s; router violations at its end: %d" $route_seconds $violations]
puts $summary "changed nets with antenna violations: [llength $antenna_nets] [join $antenna_nets { }]"
puts $summary "wiring faults (opens, dead ends, rings): [check_wiring]"
puts $summary [format "session: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary
puts [exec cat $report_dir/metal_route_summary.txt]

write_def $out_dir/route.def
write_db $out_dir/route.odb
if {$violations > 0} {
  puts "metal route: $violations router violations left, see $report_dir/metal_route_drc.rpt"
  exit 1
}
