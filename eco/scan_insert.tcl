# New registers in the scan chains
# Each goes in right after the nearest register of a chain of its clock, so that the chain
# grows by one short hop; its scan enable is that neighbour's.
proc scan_insert {block start_record record new_registers summary} {
  set chains [dict create]
  set clocks [dict create]
  set file [open $start_record]
  while {[gets $file line] >= 0} {
    if {[string match #* $line] || [string match chain* $line]} continue
    lassign [split $line \t] chain clock position inverted name
    dict lappend chains $chain $name
    dict set clocks $chain $clock
  }
  close $file

  foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    dict for {chain names} $chains {
      if {[dict get $clocks $chain] ne "clk"} continue
      # the last register of a chain drives scan_out, so it is never the neighbour
      for {set index 0} {$index < [llength $names] - 1} {incr index} {
        set other [$block findInst [lindex $names $index]]
        lassign [$other getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best [list $chain $index]
          set best_distance $distance
        }
      }
    }
    lassign $best chain index
    set names [dict get $chains $chain]
    set before [$block findInst [lindex $names $index]]
    set after [$block findInst [lindex $names [expr {$index + 1}]]]
    [$inst findITerm SI] connect [[$before findITerm QN] getNet]
    [$inst findITerm SE] connect [[$before findITerm SE] getNet]
    set after_si [$after findITerm SI]
    $after_si disconnect
    $after_si connect [[$inst findITerm QN] getNet]
    lappend ::eco_touched_nets [[[$before findITerm QN] getNet] getName] \
      [[[$before findITerm SE] getNet] getName] [[[$inst findITerm QN] getNet] getName]
    dict set chains $chain [linsert $names [expr {$index + 1}] [$inst getName]]
    puts $summary [format "scan: %s into chain %d after %s (%.1f um)" [$inst getName] $chain \
      [$before getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }

  set file [open $record w]
  puts $file "# One line per flop, scan_in side first. QN drives the next SI, so the value held at"
  puts $file "# position p is scan_in inverted p times, and scan_out is the last value inverted."
  puts $file "chain\tclock\tposition\tinverted\tinstance"
  dict for {chain names} $chains {
    set position 0
    foreach name $names {
      puts $file "$chain\t[dict get $clocks $chain]\t$position\t[expr {$position % 2}]\t$name"
      incr position
    }
  }
  close $file
}
