# Scan chains by location: chains 0 to 14 on clk, chain 15 on pclk
# Sourced by place.tcl after the first global placement, with the design loaded.
set block [ord::get_db_block]

proc flop_names {clock} {
  set names {}
  foreach inst [all_registers -clock $clock -cells] {
    set odb_inst [$::block findInst [get_full_name $inst]]
    if {$odb_inst ne "NULL" && [string match SDF* [[$odb_inst getMaster] getName]]} {
      lappend names [get_full_name $inst]
    }
  }
  lsort -unique $names
}
set clk_flops [flop_names clk]
set pclk_flops [flop_names pclk]

# Crossing endpoints
# A chain that ends on a synchronizer's first stage takes its unsettled output straight
# to scan_out, which the crossing checks refuse. Every flop that a path from the other
# clock or from a reset input reaches is kept away from the ends.
proc endpoint_flops {from_pins} {
  set names {}
  if {[llength $from_pins] == 0} { return $names }
  foreach pin [get_fanout -from $from_pins -endpoints_only] {
    lappend names [get_full_name [get_cells -of_objects $pin]]
  }
  return $names
}
proc output_pins {names} {
  set pins {}
  foreach name $names { lappend pins [get_pins $name/QN] }
  return $pins
}
set crossing [dict create]
foreach {from_pins domain} [list \
    [output_pins $pclk_flops] $clk_flops \
    [output_pins $clk_flops] $pclk_flops \
    [get_ports {rst_n presetn}] [concat $clk_flops $pclk_flops]] {
  set members [dict create]
  foreach name $domain { dict set members $name 1 }
  foreach name [endpoint_flops $from_pins] {
    if {[dict exists $members $name]} { dict set crossing $name 1 }
  }
}
puts "scan chains: [dict size $crossing] crossing endpoints kept off the chain ends"

# Order
# Each clk chain takes one horizontal stripe of the die, runs east along its lower half
# and comes back west along its upper half, so both ends lie near the scan pins on the
# west edge. Falling-edge flops, if any, lead their chain so that no value is lost.
proc location {name} {
  set box [[$::block findInst $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $name
}
proc loop_order {names} {
  set placed [lsort -real -index 1 [lmap name $names { location $name }]]
  set half [expr {[llength $placed] / 2}]
  set east [lsort -real -index 0 [lrange $placed 0 [expr {$half - 1}]]]
  set west [lsort -real -decreasing -index 0 [lrange $placed $half end]]
  lmap item [concat $east $west] { lindex $item 2 }
}
proc falling_first {names} {
  set falling {}
  set rising {}
  foreach name $names {
    if {[string match SDFL* [[[$::block findInst $name] getMaster] getName]]} {
      lappend falling $name
    } else {
      lappend rising $name
    }
  }
  concat $falling $rising
}
proc clear_end {chain} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    if {![dict exists $::crossing [lindex $chain $i]]} break
  }
  if {$i < 0} { error "every flop of a chain is a crossing endpoint" }
  set keeper [lindex $chain $i]
  lreplace [linsert $chain end $keeper] $i $i
}

set clk_chain_count 15
set by_height [lsort -real -index 1 [lmap name $clk_flops { location $name }]]
set chains {}
set count [llength $by_height]
for {set k 0} {$k < $clk_chain_count} {incr k} {
  set first [expr {$k * $count / $clk_chain_count}]
  set last [expr {($k + 1) * $count / $clk_chain_count - 1}]
  set stripe [lmap item [lrange $by_height $first $last] { lindex $item 2 }]
  lappend chains [clear_end [falling_first [loop_order $stripe]]]
}
lappend chains [clear_end [falling_first [loop_order $pclk_flops]]]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} { incr scan_flops }
}
if {$scan_flops != [llength $clk_flops] + [llength $pclk_flops]} {
  error "[expr {$scan_flops - [llength $clk_flops] - [llength $pclk_flops]}] scan flops are on neither clk nor pclk"
}

# Stitching
proc port_net {port_name} {
  set bterm [$::block findBTerm $port_name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $port_name]
    $bterm connect $net
  }
  return $net
}
proc output_net {inst} {
  set pin [$inst findITerm QN]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan"]
    $pin connect $net
  }
  return $net
}
# The RTL ties the scan outputs low. Once a port leaves its tie net, drivers that are left
# with no load go too.
proc drop_dead_driver {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver [$pin getInst] } else { incr loads }
    }
    if {$loads > 0} return
    odb::dbNet_destroy $net
    if {$driver eq "NULL"} return
    set upstream NULL
    foreach pin [$driver getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { set upstream [$pin getNet] }
    }
    odb::dbInst_destroy $driver
    set net $upstream
  }
}

set record [open $::env(RESULTS_DIR)/scan_chains.tsv w]
puts $record "# One line per flop, scan_in side first. QN drives the next SI, so the value held at"
puts $record "# position p is scan_in inverted p times, and scan_out is the last value inverted."
puts $record "chain\tclock\tposition\tinverted\tinstance"
set lengths {}
set index 0
foreach chain $chains {
  set clock [expr {$index < $clk_chain_count ? "clk" : "pclk"}]
  set previous [port_net "scan_in\[$index\]"]
  set position 0
  foreach name $chain {
    set inst [$block findInst $name]
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
    puts $record "$index\t$clock\t$position\t[expr {$position % 2}]\t$name"
    incr position
  }
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} { $out_port disconnect }
  $out_port connect $previous
  if {$old_net ne "NULL"} { drop_dead_driver $old_net }
  lappend lengths [llength $chain]
  incr index
}
close $record
puts "scan chains: [llength $chains], lengths $lengths, scan_out inverted where the length is odd"
