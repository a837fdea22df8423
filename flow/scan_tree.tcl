# Scan-enable tree by location, sourced by place.tcl once the chains are stitched
# Left to repair, the 16,000 SE pins got long chains of small inverters. The buffers that
# placement's repair put on scan_en are taken out, and the pins are cut in two by place until
# each group fits a buffer of the first level at its centre; the buffers are grouped the same
# way, level by level, up to one, which a buffer at the port drives. The enables' paths are
# untimed, so repair would shrink the trunk for area, and the levels above the pins are kept.
set block [ord::get_db_block]
set db [ord::get_db]

# Groups of at most limit items {x y pin}, cut across the longer side
proc split_by_place {items limit} {
  set count [llength $items]
  if {$count <= $limit} { return [list $items] }
  set xs [lmap item $items { lindex $item 0 }]
  set ys [lmap item $items { lindex $item 1 }]
  set across [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index $across $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set first [expr {round(double($count) * ($groups / 2) / $groups)}]
  concat [split_by_place [lrange $sorted 0 [expr {$first - 1}]] $limit] \
    [split_by_place [lrange $sorted $first end] $limit]
}

proc centre {group} {
  set xs [lmap item $group { lindex $item 0 }]
  set ys [lmap item $group { lindex $item 1 }]
  list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
}

# A buffer at x, y driving the pins of a group on a new net; returns its input pin. The net
# takes a name of its own, since a netlist cannot give a wire and a cell the same name.
proc drive_group {master name x y group} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_output]
  [$inst findITerm Y] connect $net
  foreach item $group {
    set pin [lindex $item 2]
    $pin disconnect
    $pin connect $net
  }
  return [$inst findITerm A]
}

# Loads behind the buffers and inverters that global placement's repair put on the net
proc tree_loads {net inverted} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB|CKINV)} $master]} {
      if {$inverted} {
        error "scan-enable tree: [$inst getName] ($master, [[$pin getMTerm] getName]) takes scan_en inverted"
      }
      lappend loads $pin
      continue
    }
    set out NULL
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal]} { set out [$other getNet] }
    }
    lappend ::old_cells $inst
    if {$out ne "NULL"} {
      lappend ::old_nets $out
      lappend loads {*}[tree_loads $out [expr {$inverted ^ [string match *INV* $master]}]]
    }
  }
  return $loads
}

# Loads
# The clock gates' test enable, an OR of both enables, hangs on the port's buffer.
set port [$block findBTerm scan_en]
set port_net [$port getNet]
set old_cells {}
set old_nets {}
set items {}
set direct {}
foreach pin [tree_loads $port_net 0] {
  if {[string match SDF* [[[$pin getInst] getMaster] getName]] && [[$pin getMTerm] getName] eq "SE"} {
    lappend items [list {*}[lrange [$pin getAvgXY] 1 2] $pin]
  } else {
    lappend direct [list 0 0 $pin]
  }
}
foreach inst $old_cells { odb::dbInst_destroy $inst }
foreach net $old_nets { odb::dbNet_destroy $net }

# Levels
set load_count [llength $items]
set root_master [$db findMaster $scan_tree_root]
set level 0
set built {}
set trunk {}
while {$level == 0 || [llength $items] > 1} {
  lassign [lindex $scan_tree_levels [expr {min($level, [llength $scan_tree_levels] - 1)}]] cell limit
  set master [$db findMaster $cell]
  set next {}
  set index 0
  foreach group [split_by_place $items $limit] {
    lassign [centre $group] x y
    lappend next [list $x $y [drive_group $master scan_tree_${level}_$index $x $y $group]]
    if {$level > 0} { lappend trunk scan_tree_${level}_$index }
    incr index
  }
  lappend built "$index $cell"
  set items $next
  incr level
}

# Port buffer at the pin
set box [$port getBBox]
set x [expr {[[$block getCoreArea] xMin] + [$root_master getWidth]}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set root [drive_group $root_master scan_en_port_buffer [expr {$x + [$root_master getWidth] / 2}] $y \
  [concat $items $direct]]
$root connect $port_net
foreach name [concat $trunk scan_en_port_buffer] { set_dont_touch $name }
puts "scan-enable tree: [llength $old_cells] cells of placement's repair taken out; $load_count SE pins, levels from\
  them up: [join $built {, }]; the port's $scan_tree_root drives the top one and [llength $direct] other pins"
