# Release 1.5 ECO on the routed 1.4 block: the netlist change of eco/netlist_change.py, the new
# registers in the scan chains and an incremental route. Every cell of the start, the 1.1 spare
# pool included, stays where it is; eco/repair.tcl then repairs on the extracted wires.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
file delete $report_dir/eco_route_drc.rpt
set_thread_count $route_threads

foreach lib [concat $liberty_files $fast_liberty_files] { read_liberty $lib }
read_db $::env(START_DB)
set eco_block [ord::get_db_block]
set eco_db [ord::get_db]
set_mode func
set_mode shift
define_scene func_slow -mode func -liberty $liberty_files
define_scene func_fast -mode func -liberty $fast_liberty_files
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $tree_estimate_layer
set_routing_layers -signal $signal_layers -clock $tree_layers
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Start cells and their places
set start_cells [dict create]
foreach inst [$eco_block getInsts] {
  dict set start_cells [$inst getName] [list [$inst getLocation] [$inst getPlacementStatus]]
}
set summary [open $report_dir/eco_change_summary.txt w]
puts $summary "start: $::env(START_DB), [dict size $start_cells] cells"

# Fill out
# Decaps and fillers give way, so that new cells find free sites; fill.tcl puts them back.
set fill_removed 0
foreach inst [$eco_block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DECAP* $master] || [string match FILLER* $master]} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts $summary "fill taken out: $fill_removed cells"
global_route -start_incremental

# Netlist change
set eco_new_cells {}
set eco_new_registers {}
set eco_touched_nets {}
set eco_old_nets {}
set eco_clocks [dict create]

proc eco_net {name} {
  set net [$::eco_block findNet $name]
  if {$net eq "NULL"} { set net [odb::dbNet_create $::eco_block $name] }
  return $net
}

proc eco_add_cell {master name} {
  set cell [$::eco_db findMaster $master]
  if {$cell eq "NULL"} { error "no cell $master" }
  lappend ::eco_new_cells [odb::dbInst_create $::eco_block $cell $name]
}

# New registers go in as their scan twins, as the flow's own swap makes them
proc eco_add_register {master name} {
  if {![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master -> edge size flavor]} {
    error "no scan twin for $master"
  }
  set twin [$::eco_db findMaster SDF${edge}x${size}_ASAP7_75t_$flavor]
  set inst [odb::dbInst_create $::eco_block $twin $name]
  lappend ::eco_new_cells $inst
  lappend ::eco_new_registers $inst
}

proc eco_connect {inst_name pin net_name} {
  set inst [$::eco_block findInst $inst_name]
  set net [eco_net $net_name]
  [$inst findITerm $pin] connect $net
  lappend ::eco_touched_nets [$net getName]
}

proc eco_clock {inst_name siblings} {
  dict set ::eco_clocks $inst_name $siblings
}

proc eco_move {inst_name pin net_name} {
  set iterm [[$::eco_block findInst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  set net [eco_net $net_name]
  $iterm connect $net
  lappend ::eco_old_nets $old
  lappend ::eco_touched_nets [$old getName] [$net getName]
}

source $::env(CHANGE_TCL)

# Old logic that drives nothing now, taken out from the moved pins backwards
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { incr count }
  }
  return $count
}
# The list holds names, since one old net can lose several pins and be taken out once
set swept 0
set work [lsort -unique [lmap net $eco_old_nets {$net getName}]]
while {[llength $work]} {
  set net [$eco_block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [loads $net] > 0} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq "" || [[$driver getMaster] isSequential]} continue
  set unused 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [loads [$iterm getNet]] > 0} { set unused 0 }
  }
  if {!$unused} continue
  foreach iterm [$driver getITerms] {
    set input [$iterm getNet]
    if {$input ne "NULL" && [$iterm isInputSignal] && ![$input isSpecial]} { lappend work [$input getName] }
  }
  odb::dbInst_destroy $driver
  incr swept
  odb::dbNet_destroy $net
}
puts $summary "netlist change: [llength $eco_new_cells] cells added ([llength $eco_new_registers] registers),\
  $swept old cells taken out"

# Places
# Each new cell starts at the mean place of the cells that it connects to, the new ones
# included after a few rounds; legalizing with every other cell LOCKED moves only them.
proc neighbours_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 40} continue
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} continue
      lassign [$cell getLocation] cell_x cell_y
      incr x $cell_x
      incr y $cell_y
      incr count
    }
  }
  if {$count == 0} { return "" }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}
foreach round {1 2 3 4} {
  foreach inst $eco_new_cells {
    set centre [neighbours_centre $inst]
    if {$centre ne ""} {
      $inst setLocation {*}$centre
      $inst setPlacementStatus PLACED
    }
  }
}

# Clocks: each new register joins the leaf of its nearest sibling behind the same gate
foreach inst $eco_new_registers {
  lassign [$inst getLocation] x y
  set best ""
  foreach name [dict get $eco_clocks [$inst getName]] {
    set sibling [$eco_block findInst $name]
    if {$sibling eq "NULL"} continue
    lassign [$sibling getLocation] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $sibling
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no clock sibling of [$inst getName] in the layout" }
  set leaf [[$best findITerm CLK] getNet]
  [$inst findITerm CLK] connect $leaf
  lappend eco_touched_nets [$leaf getName]
  puts $summary "clock of [$inst getName]: leaf [$leaf getName] of [$best getName]"
}

proc legalize_new {} {
  set locked {}
  foreach inst [$::eco_block getInsts] {
    if {[lsearch -exact $::eco_new_cells $inst] >= 0} continue
    if {[$inst getPlacementStatus] ne "LOCKED"} {
      lappend locked [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach entry $locked {
    lassign $entry inst status
    $inst setPlacementStatus $status
  }
}
legalize_new
set record [open $out_dir/eco_cells.txt w]
foreach inst $eco_new_cells { puts $record [$inst getName] }
close $record

# Scan: each new register goes into the chain of its clock after the nearest register of it
source [file join [file dirname [info script]] .. scan_insert.tcl]
scan_insert $eco_block $::env(START_CHAINS) $out_dir/scan_chains.tsv $eco_new_registers $summary

# Routing of every net that the change touched
foreach inst $eco_new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} { lappend eco_touched_nets [[$iterm getNet] getName] }
  }
}
set rerouted 0
foreach name [lsort -unique $eco_touched_nets] {
  set net [$eco_block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr rerouted
}
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -or_seed $route_seed -verbose 1
set violations 0
if {[file exists $report_dir/eco_route_drc.rpt]} {
  set violations [llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report_dir/eco_route_drc.rpt]]]
}
puts $summary "routing: $rerouted nets routed again, $violations router violations"

# Start cells moved or gone
set moved 0
set gone 0
dict for {name entry} $start_cells {
  set inst [$eco_block findInst $name]
  if {$inst eq "NULL"} {
    incr gone
  } elseif {[$inst getLocation] ne [lindex $entry 0]} {
    incr moved
  }
}
puts $summary "start cells moved: $moved; gone (fill and swept logic): $gone"
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
close $summary
puts [exec cat $report_dir/eco_change_summary.txt]
write_db $out_dir/route.odb
