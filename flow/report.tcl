# Reports on the placed haarlem_ce, and its DEF
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $out_dir/place.odb
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Timing at the slow corner, ideal clocks
estimate_parasitics -placement
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay max -group_path_count 1 -format end -digits 1 > $report_dir/setup_groups.rpt
report_checks -path_delay max -path_group clk -group_path_count 50 -format end -digits 1 > $report_dir/setup_ends.rpt
report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $report_dir/hold_ends.rpt
# Sign-off measures slew, load and fanout on the trees of scan_en and test_mode too, which
# their case analysis hides here, so the limits are reported with both enables free.
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/limits.rpt
set limit_misses [llength [regexp -all -inline -line {\(VIOLATED\)} [exec cat $report_dir/limits.rpt]]]
set_case_analysis 0 [get_ports {scan_en test_mode}]
report_clock_min_period -include_port_paths > $report_dir/min_period.rpt

# Port paths by interface
proc worst_of {paths} {
  set slack ""
  foreach path $paths { if {$slack eq "" || [$path slack] < $slack} { set slack [$path slack] } }
  return $slack
}
set interfaces [list \
  "carrier bus in" [find_timing_paths -from [get_ports cbus_in_*] -group_path_count 1000] \
  "carrier bus out" [find_timing_paths -to [get_ports cbus_out_*] -group_path_count 1000] \
  "estimate port" [find_timing_paths -to [get_ports est_*] -group_path_count 1000] \
  "APB in" [find_timing_paths -from [get_ports apb_*] -group_path_count 1000] \
  "APB out" [find_timing_paths -to [get_ports apb_*] -group_path_count 1000]]
report_checks -path_delay max -from [get_ports cbus_in_*] -format full -digits 1 > $report_dir/carrier_in.rpt
report_checks -path_delay max -to [get_ports cbus_out_*] -format full -digits 1 > $report_dir/carrier_out.rpt

# Cells
set block [ord::get_db_block]
set cell_count 0
set slvt_count 0
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_SL [$master getName]]} { incr slvt_count }
  }
}

# Utilization over the notched core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / 1e6 - $notch_width * $notch_height}]
set utilization [expr {100 * ($cell_area + $macro_area + $tap_area) / $core_area}]

# Scan enable tree
set tree_buffers 0
set tree_fanout 0
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set next {}
  foreach net $nets {
    set loads 0
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      incr loads
      set master [[$pin getInst] getMaster]
      if {[regexp {^(BUF|INV|HB)} [$master getName]]} {
        incr tree_buffers
        foreach out [[$pin getInst] getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set tree_fanout [expr {max($tree_fanout, $loads)}]
  }
  set nets $next
}

# Congestion from a trial global route
set routable [check_routability -allow_congestion -report_file $report_dir/routability.rpt]

set summary [open $report_dir/summary.txt w]
puts $summary [format "setup WNS at SS      %.1f ps" $setup_wns]
puts $summary [format "setup TNS at SS      %.1f ps" $setup_tns]
puts $summary [format "cells                %d (SLVT %d, %.1f%%)" $cell_count $slvt_count [expr {100.0 * $slvt_count / $cell_count}]]
puts $summary [format "cell area            %.0f um2, taps %.0f um2, macros %.0f um2" $cell_area $tap_area $macro_area]
puts $summary [format "notched core         %.0f um2" $core_area]
puts $summary [format "utilization          %.1f%%" $utilization]
puts $summary [format "scan_en tree         %d buffers, at most %d loads on a net" $tree_buffers $tree_fanout]
puts $summary [format "limits               %d pins over slew, load or fanout, enables free" $limit_misses]
puts $summary "trial global route   [expr {$routable ? {no overflow} : {overflow, see routability.rpt}}]"
foreach {name paths} $interfaces {
  puts $summary [format "%-20s %.1f ps" $name [expr {[worst_of $paths] * 1e12}]]
}
close $summary
puts [exec cat $report_dir/summary.txt]

write_def $out_dir/haarlem_ce_placed.def
write_verilog $out_dir/haarlem_ce_placed.v
