# Wires of single nets written out as encoder steps and built again in another session

proc wire_steps {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set steps {}
  while {1} {
    set operation [$decoder next]
    if {$operation == $::odb::dbWireDecoder_END_DECODE} break
    if {[$decoder getColor] ne "NULL"} { error "wire of [$net getName] has mask colours, which the copy leaves out" }
    switch $operation \
      $::odb::dbWireDecoder_PATH {
        lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_JUNCTION {
        lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
      } $::odb::dbWireDecoder_SHORT {
        lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_VWIRE {
        lappend steps [list virtual [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
      } $::odb::dbWireDecoder_POINT {
        lappend steps [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } $::odb::dbWireDecoder_POINT_EXT {
        lappend steps [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } $::odb::dbWireDecoder_VIA {
        lappend steps [list via [$decoder getJunctionId] [[$decoder getVia] getName]]
      } $::odb::dbWireDecoder_TECH_VIA {
        lappend steps [list tech_via [$decoder getJunctionId] [[$decoder getTechVia] getName]]
      } $::odb::dbWireDecoder_RECT {
        lappend steps [list rect {*}[$decoder getRect]]
      } $::odb::dbWireDecoder_RULE {
        set rule [$decoder getRule]
        lappend steps [list rule [[$rule getNonDefaultRule] getName] [[$rule getLayer] getName]]
      } default {
        error "wire of [$net getName]: step $operation is not copied"
      }
  }
  return $steps
}

# The rule of a path follows it as a step of its own, so each path looks ahead for one
proc wire_build {block net steps} {
  set tech [[$block getDb] getTech]
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  if {[llength $steps] == 0} return
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set junctions [dict create]
  set count [llength $steps]
  for {set index 0} {$index < $count} {incr index} {
    set step [lindex $steps $index]
    set rule ""
    set next [lindex $steps [expr {$index + 1}]]
    if {[lindex $next 0] eq "rule"} {
      set ndr [$block findNonDefaultRule [lindex $next 1]]
      if {$ndr eq "NULL"} { set ndr [$tech findNonDefaultRule [lindex $next 1]] }
      set rule [$ndr getLayerRule [$tech findLayer [lindex $next 2]]]
    }
    switch [lindex $step 0] {
      path {
        set layer [$tech findLayer [lindex $step 1]]
        if {$rule eq ""} { $encoder newPath $layer [lindex $step 2] } else { $encoder newPath $layer [lindex $step 2] $rule }
      }
      junction {
        set start [dict get $junctions [lindex $step 1]]
        if {$rule eq ""} { $encoder newPath $start [lindex $step 2] } else { $encoder newPath $start [lindex $step 2] $rule }
      }
      short {
        set start [dict get $junctions [lindex $step 1]]
        set layer [$tech findLayer [lindex $step 2]]
        if {$rule eq ""} { $encoder newPathShort $start $layer [lindex $step 3] } else { $encoder newPathShort $start $layer [lindex $step 3] $rule }
      }
      virtual {
        set start [dict get $junctions [lindex $step 1]]
        set layer [$tech findLayer [lindex $step 2]]
        if {$rule eq ""} { $encoder newPathVirtualWire $start $layer [lindex $step 3] } else { $encoder newPathVirtualWire $start $layer [lindex $step 3] $rule }
      }
      point {
        dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3]]
      }
      point_ext {
        dict set junctions [lindex $step 1] [$encoder addPoint [lindex $step 2] [lindex $step 3] [lindex $step 4]]
      }
      via {
        dict set junctions [lindex $step 1] [$encoder addVia [$block findVia [lindex $step 2]]]
      }
      tech_via {
        dict set junctions [lindex $step 1] [$encoder addTechVia [$tech findVia [lindex $step 2]]]
      }
      rect {
        $encoder addRect {*}[lrange $step 1 4]
      }
      rule {}
    }
  }
  $encoder end
}
