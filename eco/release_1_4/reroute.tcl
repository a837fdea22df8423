# Release 1.4 metal-only route: the listed nets routed again under the clock rule, every other wire held
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. release_1_2 wires.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $report_dir/reroute_drc.rpt
set_thread_count $threads
set started [clock milliseconds]

read_db $::env(START_DB)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Nets to route
set channel [open $::env(REROUTED_NETS)]
set rerouted {}
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line ne "" && [string index $line 0] ne "#"} { lappend rerouted $line }
}
close $channel
if {[llength $rerouted] == 0} { error "reroute: no nets in $::env(REROUTED_NETS)" }
set rerouted_set [dict create]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL"} { error "reroute: no net $name in $::env(START_DB)" }
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [$net getNonDefaultRule] ne "NULL"} {
    error "reroute: $name is a special, supply, clock or rule net, which this route must hold"
  }
  dict set rerouted_set $name 1
}
puts "nets to route again: [join $rerouted { }]"

# Old wiring
# The nets keep the pins and the guides of 1.2, so the router works from those guides.
set old_length [dict create]
foreach name $rerouted {
  set net [$block findNet $name]
  dict set old_length $name 0
  if {[$net getWire] ne "NULL"} {
    dict set old_length $name [[$net getWire] getLength]
    odb::dbWire_destroy [$net getWire]
  }
}

# Clock rule
# Every shape of a net with a non-default rule gets an obstruction on each layer where the
# rule asks more than the technology spacing, grown by the difference. The obstruction takes
# the layer's least width as its rule width, so the router keeps the plain spacing to it and
# not the wide-metal spacing that its drawn size would call for. A via counts by its metal.
proc shape_boxes {shape} {
  if {![$shape isVia]} {
    return [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
  }
  set via [$shape getTechVia]
  if {$via eq "NULL"} { set via [$shape getVia] }
  set outline [$via getBBox]
  set x [expr {[$shape xMin] - [$outline xMin]}]
  set y [expr {[$shape yMin] - [$outline yMin]}]
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {[$layer getType] ne "ROUTING"} continue
    lappend boxes [list $layer [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
  }
  return $boxes
}

set obstructions_before [llength [$block getObstructions]]
set obstructions {}
set obstruction_count [dict create]
set rule_nets 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$net getWire] eq "NULL"} continue
  incr rule_nets
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    foreach box [shape_boxes $shape] {
      lassign $box layer x1 y1 x2 y2
      set layer_rule [$rule getLayerRule $layer]
      if {$layer_rule eq "NULL"} continue
      set margin [expr {[$layer_rule getSpacing] - [$layer getSpacing]}]
      if {$margin <= 0} continue
      set obstruction [odb::dbObstruction_create $block $layer [expr {$x1 - $margin}] [expr {$y1 - $margin}] \
        [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
      $obstruction setEffectiveWidth [$layer getWidth]
      lappend obstructions $obstruction
      dict incr obstruction_count "[$layer getName] (grown by $margin)"
    }
  }
}
puts "clock rule obstructions: [llength $obstructions] on the shapes of $rule_nets rule nets"

# Hold
# As in the release 1.2 route, every other net becomes special for the route, its wire
# replaced by the same shapes as special wires and built again from a record afterwards.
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
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $rerouted_set [$net getName]]} continue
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
detailed_route -output_drc $report_dir/reroute_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -no_timing -verbose 1
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]

# The router's last check also finds held wires that sit closer to an obstruction than the
# clock rule asks, as the earlier routes left them, and the clock nets' own wires under theirs. Those go
# with the obstructions, so only violations that name a routed net or no obstruction count.
set violations 0
set obstruction_only 0
if {[file exists $report_dir/reroute_drc.rpt]} {
  set text [exec cat $report_dir/reroute_drc.rpt]
  set source_lines [regexp -all -inline -line {^\s*srcs:.*$} $text]
  if {[llength $source_lines] != [llength [regexp -all -inline -line {^\s*violation type:} $text]]} {
    error "reroute: a violation in $report_dir/reroute_drc.rpt names no sources"
  }
  foreach sources $source_lines {
    set routed_net 0
    foreach {word name} [regexp -all -inline {net:(\S+)} $sources] {
      if {[dict exists $rerouted_set $name]} { set routed_net 1 }
    }
    if {[string match *obstruction:* $sources] && !$routed_net} {
      incr obstruction_only
    } else {
      incr violations
    }
  }
}

# Markers
# The router keeps its last check in the database as markers. With only held wires against
# the obstructions left there, they are dropped, so the database carries an empty record as
# 1.2 does.
set markers [$block findMarkerCategory DRC]
if {$violations == 0 && $markers ne "NULL"} {
  foreach category [$markers getMarkerCategories] { odb::dbMarkerCategory_destroy $category }
}

set antenna_nets {}
foreach name $rerouted {
  if {[check_antennas -net $name] > 0} { lappend antenna_nets $name }
}

# Release
# The obstructions go before anything is written, and the count must be back at the start,
# since none of them may reach the released database.
foreach obstruction $obstructions { odb::dbObstruction_destroy $obstruction }
set obstructions_after [llength [$block getObstructions]]
if {$obstructions_after != $obstructions_before} {
  error "reroute: $obstructions_after obstructions left against $obstructions_before at the start"
}
foreach net $held {
  foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
  $net clearSpecial
}
dict for {name steps} $held_wires {
  wire_build $block [$block findNet $name] $steps
}

set units [$block getDbUnitsPerMicron]
set unrouted {}
set lengths {}
foreach name $rerouted {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    lappend unrouted $name
    continue
  }
  lappend lengths [format "  %s: %.1f um in 1.2, %.1f um now" $name \
    [expr {double([dict get $old_length $name]) / $units}] [expr {double([$wire getLength]) / $units}]]
}

set summary [open $report_dir/reroute_summary.txt w]
puts $summary "nets routed again: [llength $rerouted] ([join $rerouted { }])"
puts $summary "other nets held: [llength $held]"
puts $summary "clock rule obstructions: [llength $obstructions] on the shapes of $rule_nets rule nets"
dict for {layer count} $obstruction_count {
  puts $summary "  $layer: $count"
}
puts $summary "obstructions left in the block: $obstructions_after, as at the start"
puts $summary [format "detailed route: %.1f s; router violations at its end: %d" $route_seconds $violations]
puts $summary "held wires against the clock rule obstructions, not counted: $obstruction_only"
if {$markers ne "NULL"} { puts $summary "router markers left in the database: [$markers getMarkerCount]" }
puts $summary "nets left without wire: [llength $unrouted] [join $unrouted { }]"
puts $summary "wire length:\n[join $lengths "\n"]"
puts $summary "routed nets with antenna violations: [llength $antenna_nets] [join $antenna_nets { }]"
puts $summary "wiring faults (opens, dead ends, rings): [check_wiring]"
puts $summary [format "session: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary
puts [exec cat $report_dir/reroute_summary.txt]

write_def $out_dir/route.def
write_db $out_dir/route.odb
if {$violations > 0 || [llength $unrouted] > 0} {
  puts "reroute: $violations router violations and [llength $unrouted] nets without wire left, see $report_dir/reroute_drc.rpt"
  exit 1
}
