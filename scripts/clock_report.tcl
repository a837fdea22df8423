# Clock trees of haarlem_ce at the slow corner (or CORNER): insertion delay and skew over
# the registers of each clock, and the SRAM clock pins' offset from the register mean, with
# a verdict against the limits, which the specification sets at SS.
# Runs on a database or DEF after the tree:
#   DATABASE=cts.odb SDC=func.sdc [SPEF=final.spef] [CORNER=TT] REPORT=out.txt TOOL -exit clock_report.tcl
# Without SPEF the wires are estimated from the placement. openroad reads the DEF only.
source [file join [file dirname [info script]] .. flow settings.tcl]

# Other corners take the same files with their corner's name; the SRAMs have one view
set corner [expr {[info exists ::env(CORNER)] ? [string toupper $::env(CORNER)] : "SS"}]
foreach lib $liberty_files {
  if {![string match *fakeram* $lib]} { set lib [string map [list _SS_ _${corner}_] $lib] }
  read_liberty $lib
}
if {[file extension $::env(DATABASE)] eq ".def"} {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
  read_def $::env(DATABASE)
} else {
  read_db $::env(DATABASE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $tree_estimate_layer
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Arrivals of the rising edge, early and late, derates included
proc rising_arrival {pin clock} {
  with_output_to_variable text [list report_arrival -digits 3 $pin]
  if {[regexp [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock] $text -> early late]} { return [list $early $late] }
  return ""
}
proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

set block [ord::get_db_block]
set lines {}
set failed 0
foreach clock {clk pclk} {
  set middles {}
  set latest 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [get_cells -of_objects $pin]]] getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} continue
    set times [rising_arrival $pin $clock]
    if {$times eq ""} continue
    lassign $times early late
    lappend middles [expr {($early + $late) / 2}]
    set latest [expr {max($latest, $late)}]
  }
  set register_mean($clock) [mean $middles]
  set skew [expr {[tcl::mathfunc::max {*}$middles] - [tcl::mathfunc::min {*}$middles]}]
  set pass [expr {$latest <= $tree_insertion_limit && $skew <= $tree_skew_limit}]
  if {!$pass} { incr failed }
  lappend lines [format "%-6s %9d %9.1f %11.1f %8.1f   %s" $clock [llength $middles] $register_mean($clock) $latest $skew \
    [expr {$pass ? "pass" : "FAIL"}]]
}

set sram_lines {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [get_pins "[$inst getName]/clk"]
  lassign [rising_arrival $pin clk] early late
  set middle [expr {($early + $late) / 2}]
  lappend sram_lines [format "%-52s %8.1f %+9.1f" [get_full_name $pin] $middle [expr {$middle - $register_mean(clk)}]]
}

set report [open $::env(REPORT) w]
puts $report "Clock trees at $corner, ps: registers' rising-edge arrivals, midway between early and late"
puts $report "(skew), and the latest late arrival (insertion), against $tree_insertion_limit ps and $tree_skew_limit ps"
puts $report ""
puts $report "clock  registers      mean   insertion     skew   verdict"
foreach line $lines { puts $report $line }
puts $report ""
puts $report "SRAM clock pins, against the clk register mean (planned lead $sram_clock_lead ps)"
puts $report [format "%-52s %8s %9s" pin arrival offset]
foreach line [lsort $sram_lines] { puts $report $line }
puts $report ""
puts $report [expr {$failed ? "clock trees: FAIL" : "clock trees: pass"}]
close $report
puts [exec cat $::env(REPORT)]
