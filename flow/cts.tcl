# Clock tree of haarlem_ce, with the SRAM clocks ahead of the leaves and repair at both corners in both modes
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $threads

# Corners and modes
# The slow and fast views are read into one session, and each scene picks its own.
foreach lib [concat $liberty_files $fast_liberty_files] { read_liberty $lib }
read_db $out_dir/place.odb
# scan_en and test_mode stay free in func mode, so that every repair sees their trees
set ::scan_enables_free 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
set scenes {func_slow func_fast shift_slow shift_fast}
define_scene func_slow -mode func -liberty $liberty_files
define_scene func_fast -mode func -liberty $fast_liberty_files
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $tree_estimate_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $tree_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# SRAMs off the tree
# The tree builder balances macro clock pins with the registers. Their pins come off the
# clock net here and are hung back on the tree ahead of the leaves once it stands.
set block [ord::get_db_block]
set clock_net [$block findNet clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    $pin disconnect
    lappend sram_pins $pin
  }
}

# Trees
# SLVT buffers keep the insertion under 350 ps with the 5% late derate; LVT ones reached 357.
clock_tree_synthesis -buf_list $tree_buffers -root_buf $tree_root_buffer -max_skew $tree_max_skew -apply_ndr none
set_dont_use $slvt_cells

# Trunk rule
# Twice the width and spacing on M5 and M6 for every tree net that drives no register.
create_ndr -name clock_trunk -width [list $tree_rule_layers *2] -spacing [list $tree_rule_layers *2]
proc tree_nets {root pattern} {
  set nets {}
  set queue [list $root]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    lappend nets $net
    foreach load [$net getITerms] {
      set inst [$load getInst]
      if {![$load isInputSignal] || ![regexp $pattern [[$inst getMaster] getName]]} continue
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend queue [$out getNet] }
      }
    }
  }
  return $nets
}
set trunks 0
foreach root [list $clock_net [$block findNet pclk]] {
  foreach net [tree_nets $root {^(BUF|INV|ICG)}] {
    set masters {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} { lappend masters [[[$load getInst] getMaster] getName] }
    }
    if {[llength $masters] && ![llength [lsearch -all -not -regexp $masters {^(BUF|INV)}]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
      incr trunks
    }
  }
}
puts "clock trunk nets with the rule: $trunks"

# SRAM clocks
# Each SRAM gets two buffers: one at a point of the ungated tree and one beside its clock
# pin, with the wire between them. The point is the one whose arrival, with the buffers and
# that wire, comes nearest the register mean less the lead. Wire delay is guessed from its
# length, then each round times the choices, corrects the guess of each SRAM and tries the
# next best point where a pin missed; the best point found is kept. Nearer points win ties:
# each reach of wire weighs as a picosecond of miss.
estimate_parasitics -placement
proc rising_arrival {name scene} {
  with_output_to_variable text [list report_arrival -scene $scene -digits 3 [get_pins $name]]
  if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return [expr {($early + $late) / 2}] }
  return ""
}
proc pin_name {iterm} { return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }
proc pin_point {iterm} { lrange [$iterm getAvgXY] 1 2 }
# A strong buffer driving a lone wire on the upper layers, in ps for a length in um
proc wire_delay {length} { expr {0.07 * $length + 0.0011 * $length * $length} }

set register_times {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
  if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
  set time [rising_arrival [get_full_name $pin] func_slow]
  if {$time ne ""} { lappend register_times $time }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_times] / [llength $register_times]}]
set sram_target [expr {$register_mean - $sram_clock_lead}]
puts [format "SRAM clocks: register mean %.1f ps over %d registers, target %.1f ps" \
  $register_mean [llength $register_times] $sram_target]

# Points of the ungated clk tree: each pin with its net, place and arrival
set taps {}
foreach net [tree_nets $clock_net {^(BUF|INV)}] {
  foreach iterm [$net getITerms] {
    set time [rising_arrival [pin_name $iterm] func_slow]
    if {$time ne ""} { lappend taps [list $net {*}[pin_point $iterm] $time] }
  }
}

set dbu [$block getDefUnits]
set buffer_master [[ord::get_db] findMaster $sram_clock_buffer]
set srams {}
set index 0
foreach pin $sram_pins {
  lassign [pin_point $pin] x y
  set box [[$pin getInst] getBBox]
  set side [expr {abs($x - [$box xMax]) < abs($x - [$box xMin]) ? 1 : -1}]
  set near [odb::dbInst_create $block $buffer_master sram_clock_near_$index]
  set far [odb::dbInst_create $block $buffer_master sram_clock_far_$index]
  $near setLocation [expr {$side > 0 ? $x + 2 * $dbu : $x - 2 * $dbu - [$buffer_master getWidth]}] $y
  $near setPlacementStatus PLACED
  $far setPlacementStatus PLACED
  set pin_net [odb::dbNet_create $block sram_clock_$index]
  set link_net [odb::dbNet_create $block sram_clock_link_$index]
  foreach net [list $pin_net $link_net] { $net setSigType CLOCK }
  [$near findITerm Y] connect $pin_net
  $pin connect $pin_net
  [$far findITerm Y] connect $link_net
  [$near findITerm A] connect $link_net
  # pin, far buffer, delay beyond the wire guess (first the two buffers), points tried,
  # best miss and point, length
  dict set srams $index [list $pin $far 50.0 {} "" "" 0]
  incr index
}

proc connect_far {far tap} {
  lassign $tap net x y
  set input [$far findITerm A]
  if {[$input getNet] ne "NULL"} { $input disconnect }
  $input connect $net
  $far setLocation $x $y
}

for {set round 1} {$round <= 6} {incr round} {
  dict for {index entry} $srams {
    lassign $entry pin far extra tried best_miss best_tap
    if {$best_miss ne "" && $best_miss <= $sram_clock_tolerance} continue
    lassign [pin_point $pin] x y
    set ranked {}
    foreach tap $taps {
      lassign $tap net tap_x tap_y time
      if {[lsearch -exact $tried $tap] >= 0} continue
      set length [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
      set miss [expr {abs($time + $extra + [wire_delay $length] - $sram_target)}]
      lappend ranked [list [expr {$miss + $length / $sram_clock_reach}] $tap $length]
    }
    lassign [lindex [lsort -real -index 0 $ranked] 0] miss tap length
    connect_far $far $tap
    lappend tried $tap
    dict set srams $index [list $pin $far $extra $tried $best_miss $best_tap $length]
  }
  estimate_parasitics -placement
  set settled 0
  dict for {index entry} $srams {
    lassign $entry pin far extra tried best_miss best_tap length
    set time [rising_arrival [pin_name $pin] func_slow]
    set miss [expr {abs($time - $sram_target)}]
    set tap [lindex $tried end]
    if {$best_miss eq "" || $miss < $best_miss} { set best_miss $miss; set best_tap $tap }
    if {$best_miss <= $sram_clock_tolerance} { incr settled }
    set extra [expr {$time - [lindex $tap 3] - [wire_delay $length]}]
    dict set srams $index [list $pin $far $extra $tried $best_miss $best_tap $length]
    puts [format "SRAM clocks round %d: %s at %.1f ps, %+.1f ps from the register mean, %.0f um apart" \
      $round [pin_name $pin] $time [expr {$time - $register_mean}] $length]
  }
  if {$settled == [dict size $srams]} break
}

# Best points, and the buffers held from later repair
dict for {index entry} $srams {
  lassign $entry pin far extra tried best_miss best_tap
  connect_far $far $best_tap
  set_dont_touch [list sram_clock_near_$index sram_clock_far_$index]
}
estimate_parasitics -placement
dict for {index entry} $srams {
  set pin [lindex $entry 0]
  set time [rising_arrival [pin_name $pin] func_slow]
  puts [format "SRAM clock %s at %.1f ps, %+.1f ps from the register mean" [pin_name $pin] $time [expr {$time - $register_mean}]]
}

# Timing after the tree
# The constraints are read again with the tree built, so port delays count from the mean
# clock arrival at the registers, as sign-off takes them.
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
estimate_parasitics -placement

# Repair
# The shift scenes bring the scan paths into hold repair at the shift clock.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
set_dont_use $slvt_cells

# Detailed placement
detailed_placement
check_placement

estimate_parasitics -placement
set summary [open $report_dir/cts_timing.txt w]
foreach scene $scenes {
  puts $summary [format "%-11s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
puts [exec cat $report_dir/cts_timing.txt]
report_checks -path_delay min -scenes func_fast -group_path_count 5 -format end > $report_dir/cts_hold_ends.rpt
report_checks -path_delay max -scenes func_slow -group_path_count 5 -format end > $report_dir/cts_setup_ends.rpt
report_design_area
write_db $out_dir/cts.odb
