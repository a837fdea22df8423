# Spare cells for metal-only fixes of a later release
# Clusters sit on a grid over the logic, away from the SRAMs and the notch. Every input is
# tied low through the cluster's own tie cell, outputs stay open, and no spare joins a scan
# chain. Each cluster holds enough for a fix of a few gates and a register.
set spare_grid {6 7}
set spare_cluster {
  NAND2x1 NAND2x1 NOR2x1 NOR2x1 INVx1 INVx1 AOI22x1 AO22x1 OAI21x1 XNOR2x1 SDFHx1
}

proc place_spares {block db summary} {
  set die [$block getDieArea]
  set core [$block getCoreArea]
  lassign [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] x0 y0 x1 y1
  lassign $::spare_grid columns rows
  set keep_out {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      # a margin of 5 um around each SRAM keeps its pin channel free
      set margin [expr {5 * [$block getDbUnitsPerMicron]}]
      lappend keep_out [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_out [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set micron [$block getDbUnitsPerMicron]
  set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]
  set created {}
  set clusters 0
  set area 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$x0 + ($x1 - $x0) * (2 * $column + 1) / (2 * $columns)}]
      set y [expr {$y0 + ($y1 - $y0) * (2 * $row + 1) / (2 * $rows)}]
      set blocked 0
      foreach box $keep_out {
        lassign $box bx0 by0 bx1 by1
        if {$x >= $bx0 && $x <= $bx1 && $y >= $by0 && $y <= $by1} { set blocked 1 }
      }
      if {$blocked} continue
      set prefix spare_${row}_${column}
      set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
      set tie_net [odb::dbNet_create $block ${prefix}_low]
      [$tie findITerm L] connect $tie_net
      set cells [list $tie]
      set index 0
      foreach cell $::spare_cluster {
        set master [$db findMaster ${cell}_ASAP7_75t_L]
        if {$master eq "NULL"} { error "no spare cell $cell" }
        set inst [odb::dbInst_create $block $master ${prefix}_[string tolower $cell]_$index]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} { $iterm connect $tie_net }
        }
        lappend cells $inst
        incr index
      }
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight]}]
      }
      lappend created {*}$cells
      incr clusters
    }
  }
  puts $summary [format "spares: %d clusters of %d cells and a tie cell, %d cells, %.2f um2" $clusters \
    [llength $::spare_cluster] [llength $created] [expr {$area / double($micron * $micron)}]]
  return $created
}
