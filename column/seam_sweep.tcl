# Carrier-bus seam of the flat column against the clk offset between its two instances

proc fail {message} { error $message }

# Report text of a command run in the caller's scope
proc captured {command} {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } result]
  set text [sta::redirect_string_end]
  if {$status} { fail $result }
  return $text
}

proc require {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} { fail "$name is not set" }
  return $::env($name)
}

set started [clock seconds]

if {[catch {

# Session
set run [require SEAM_SIGNOFF]
set signoff [file normalize $run]
set mode [require SEAM_MODE]
set corner [require SEAM_CORNER]
set out [require SEAM_OUT]
set window [require SEAM_WINDOW]
set step [require SEAM_STEP]
if {![string is integer -strict $window] || ![string is integer -strict $step] || $step <= 0 || $window < 0 ||
    $window % $step} {
  fail "the window (±$window ps) must be a whole number of steps ($step ps)"
}
switch $corner {
  SS { set side max; set check setup; set failing -1 }
  FF { set side min; set check hold; set failing 1 }
  default { fail "corner $corner: the seam is timed for setup at SS and for hold at FF" }
}

# Files
set netlist $signoff/layout/final.v
set parasitics $signoff/parasitics/$corner.spef
set script $signoff/timing/$mode/$corner/sta.tcl
set sdc [file normalize constraints/haarlem_ce_column_$mode.sdc]
foreach file [list $netlist $parasitics $script $sdc] {
  if {![file readable $file]} { fail "cannot read $file" }
}

# Libraries of the corner, as sign-off reads them
set channel [open $script]
set text [read $channel]
close $channel
if {![regexp {\nset ::so::libs \[list ([^\]\n]*)\]} $text -> libraries] || ![llength $libraries]} {
  fail "no Liberty list in $script"
}
foreach library $libraries {
  if {![file readable $library]} { fail "cannot read $library, named in $script" }
}

# Design
# ASAP7's libraries give timing groups on some output ports, which sign-off silences too.
suppress_msg 1212
foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design haarlem_ce_column
read_spef $parasitics
if {abs([sta::time_ui_sta 1.0] - 1e-12) > 1e-18} { fail "times are not in ps" }

set links [get_nets -quiet cbus_link_*]
if {[llength $links] != 64} { fail "[llength $links] cbus_link nets in $netlist, not the 64 of the carrier bus" }
set link_drivers {}
set link_nets {}
foreach net $links {
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} { fail "[get_full_name $net] has [llength $drivers] drivers" }
  set bit [string range [get_full_name $net] [string length cbus_link_] end]
  dict set link_drivers [get_full_name [lindex $drivers 0]] $bit
  dict set link_nets $bit $net
}

set annotation [captured { report_parasitic_annotation -report_unannotated }]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "cannot read report_parasitic_annotation"
}
foreach line [split $annotation \n] {
  if {[dict exists $link_drivers [string trim $line]]} { fail "[string trim $line] has no parasitics in $parasitics" }
}

# Constraints
# The SDC's port budgets count from the mean clk arrival only once the tree is marked as built.
set ::clock_tree_built 1
source $sdc
foreach clock [all_clocks] { set_propagated_clock $clock }

# Analysis as in sign-off
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
set period [get_property [get_clocks clk] period]

# Paths through the link nets
# A second -through would ask for a path that crosses twice, so a single bit's net replaces the whole bus.
proc crossing {nets args} {
  set found [find_timing_paths -path_delay $::side -through $nets -sort_by_slack {*}$args]
  if {![llength $found]} { fail "no $::check path crosses the seam" }
  return $found
}

# Bit, start, end and seam arrival of one path
proc describe {end} {
  set start [get_full_name [get_property $end startpoint]]
  set finish [get_full_name [get_property $end endpoint]]
  if {![string match u_lower/* $start] || ![string match u_upper/* $finish]} {
    fail "path from $start to $finish is no path from u_lower to u_upper"
  }
  set points [get_property $end points]
  set bit ""
  foreach point $points {
    set pin [get_full_name [get_property $point pin]]
    if {[dict exists $::link_drivers $pin]} {
      set bit [dict get $::link_drivers $pin]
      set seam [get_property $point arrival]
      break
    }
  }
  if {$bit eq ""} { fail "path from $start to $finish has no link net driver" }
  set arrival [get_property [lindex $points end] arrival]
  set slack [get_property $end slack]
  set required [expr {$::side eq "max" ? $arrival + $slack : $arrival - $slack}]
  lassign [lmap time [list $seam $arrival $required $slack] { format %.3f $time }] seam arrival required slack
  dict create bit $bit start $start end $finish seam $seam arrival $arrival required $required slack $slack \
    from [get_cells -of_objects [get_property $end startpoint]] to [get_property $end endpoint]
}

# The same start, bit and end at another offset
proc again {path} {
  lindex [crossing [dict get $::link_nets [dict get $path bit]] -from [dict get $path from] -to [dict get $path to]] 0
}

# Full report of the worst path through one link net, with its clock and check lines picked out
proc expand {path} {
  set text [captured {
    report_checks -path_delay $::side -from [dict get $path from] -through [dict get $::link_nets [dict get $path bit]] \
      -to [dict get $path to] -format full_clock_expanded -fields {slew cap} -digits 4
  }]
  set start [dict get $path start]
  set part launch
  set fields [dict create text $text]
  foreach line [split $text \n] {
    if {[regexp {^\s*((?:-?[\d.]+\s+)+)([v^]) (\S+) \((\S+)\)\s*$} $line -> numbers edge pin cell]} {
      set numbers [regexp -all -inline {\S+} $numbers]
      set time [lindex $numbers end]
      if {$cell eq "in"} {
        dict set fields ${part}_port [lindex $numbers end-1]
        dict set fields ${part}_port_slew [lindex $numbers end-2]
      }
      if {$part eq "launch" && $pin eq $start} { dict set fields launch_clock $previous }
      if {$part eq "launch" && [dict exists $::link_drivers $pin]} { dict set fields link_load [lindex $numbers 0] }
      if {$part eq "capture"} { dict set fields capture_clock $time }
      set previous $time
    } elseif {[regexp {^\s*(-?[\d.]+)\s+-?[\d.]+\s+(clock uncertainty|clock reconvergence pessimism|library \w+ time)\s*$} \
                 $line -> delay label]} {
      switch -glob $label {
        "clock uncertainty" { dict set fields uncertainty $delay }
        "clock reconvergence*" { dict set fields pessimism $delay }
        default { dict set fields library $delay }
      }
    } elseif {[regexp {^\s*-?[\d.]+\s+data arrival time\s*$} $line]} {
      set part capture
    } elseif {[regexp {^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $line -> slack]} {
      dict set fields slack $slack
    }
  }
  foreach field {launch_port launch_port_slew launch_clock link_load capture_port capture_clock uncertainty library slack} {
    if {![dict exists $fields $field]} { fail "no $field in the report of the path through [dict get $path bit]" }
  }
  if {abs([dict get $fields slack] - [dict get $path slack]) > 0.01} {
    fail "the report of the path through [dict get $path bit] gives [dict get $fields slack] ps, not [dict get $path slack] ps"
  }
  return $fields
}

# Output
file mkdir [file dirname $out]
set table [open $out.tsv w]
set reports [open $out.rpt w]
proc emit {args} { puts $::table [join $args \t] }
emit session $mode $corner $check $period $window $step $run $unannotated

# Offset of clk_upper against clk_lower
# The worst path's report is kept at every offset, since going back to one for its report would cost a full update.
proc offset {value} {
  set_clock_latency -source $value [get_ports clk_upper]
  set path [describe [lindex [crossing $::links -group_path_count 1 -endpoint_path_count 1] 0]]
  dict set ::timed $value $path
  dict set ::expanded $value [expand $path]
  emit offset $value [dict get $path slack] [dict get $path bit] [dict get $path start] [dict get $path end]
  return [dict get $path slack]
}

proc record {label value path {fields {}}} {
  if {![dict size $fields]} { set fields [expand $path] }
  puts $::reports "# $label, offset $value ps\n[dict get $fields text]"
  emit path $label $value [dict get $path bit] [dict get $path seam] [dict get $path arrival] [dict get $path required] \
    [dict get $path slack] {*}[lmap field {launch_port launch_port_slew launch_clock link_load capture_port capture_clock
                                          uncertainty library} { dict get $fields $field }]
  return $fields
}

# Every bit at no offset
proc bits {label} {
  foreach net $::links {
    set path [describe [lindex [crossing $net -group_path_count 1 -endpoint_path_count 1] 0]]
    emit $label [dict get $path bit] [dict get $path seam] [dict get $path arrival] [dict get $path required] \
      [dict get $path slack] [dict get $path end]
  }
}

set timed {}
set expanded {}
offset 0
bits bit
set reference [dict get $timed 0]
set zero [record zero 0 $reference [dict get $expanded 0]]

# Window
# Each edge of the window also checks that the offset moves only the capture clock, and by its full value.
for {set value [expr {-$window}]} {$value <= $window} {incr value $step} {
  if {$value == 0} continue
  offset $value
  if {abs($value) != $window} continue
  set moved [record edge $value [describe [again $reference]]]
  set launch [expr {[dict get $moved launch_clock] - [dict get $zero launch_clock]}]
  set capture [expr {[dict get $moved capture_clock] - [dict get $zero capture_clock]}]
  emit verify $value [format %.4f $launch] [format %.4f $capture]
  if {abs($launch) > 0.01 || abs($capture - $value) > 0.01} {
    fail "an offset of $value ps moved the launch clock by $launch ps and the capture clock by $capture ps"
  }
}

# Bound
# Outside the window the step doubles until the seam fails, then the last interval is halved back down to one step.
set offsets [lsort -integer [dict keys $timed]]
if {$failing < 0} { set offsets [lreverse $offsets] }
set passed ""
set failed ""
foreach value $offsets {
  if {[dict get $timed $value slack] < 0} { set failed $value; break }
  set passed $value
}
set stride $step
while {$failed eq "" && abs($passed) <= 4 * $period} {
  set value [expr {$passed + $failing * $stride}]
  if {[offset $value] < 0} { set failed $value } else { set passed $value }
  set stride [expr {2 * $stride}]
}
if {$failed eq ""} { fail "$check still passes at an offset of $passed ps" }
if {$passed eq ""} { fail "$check fails at every offset from [lindex $offsets 0] ps" }
while {abs($failed - $passed) > $step} {
  set value [expr {($failed + $passed) / 2}]
  if {[offset $value] < 0} { set failed $value } else { set passed $value }
}
set high [dict get $timed $passed slack]
set low [dict get $timed $failed slack]
set bound [expr {$passed + ($failed - $passed) * $high / ($high - $low)}]
emit bound $passed [format %.3f $high] $failed [format %.3f $low] [format %.2f $bound]
record passed $passed [dict get $timed $passed] [dict get $expanded $passed]
record failed $failed [dict get $timed $failed] [dict get $expanded $failed]

# Without derates
# The block's Liberty arcs are compared against this, to tell the column's derates from the rest.
set_clock_latency -source 0 [get_ports clk_upper]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late 1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late 1.0 -net_delay
bits underated
record underated 0 [describe [again $reference]]

emit end
close $table
close $reports

} message]} {
  puts "seam session: FAIL, [lmap name {SEAM_MODE SEAM_CORNER} { expr {[info exists ::env($name)] ? $::env($name) : "?"} }]: $message"
  exit 1
}
puts "seam session: done, $mode $corner in [expr {[clock seconds] - $started}] s"
