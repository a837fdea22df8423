# Release 1.2 route check: the router's own rule check and the antenna check on the patched DEF
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out_dir $::env(RESULTS_DIR)
set report_dir $out_dir/reports
file mkdir $report_dir
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]
set changed [split [string trim [exec cat $::env(CHANGED_NETS)]] "\n"]

# Rules
# check_only counts what the router's own last pass would find, over the whole block, and
# check_drc adds the off-track and width table faults of the sign-off reading.
set bottom_layer [lindex [split $signal_layers -] 0]
set top_layer [lindex [split $signal_layers -] 1]
detailed_route -check_only -output_drc $report_dir/check_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
proc count_violations {report} {
  if {![file exists $report]} { return 0 }
  llength [regexp -all -inline -line {^\s*violation type:} [exec cat $report]]
}
drt::check_drc -output_file $report_dir/check_drc.rpt

# Antennas and wiring
set antenna_nets {}
foreach name $changed {
  if {[$block findNet $name] eq "NULL"} continue
  if {[check_antennas -net $name] > 0} { lappend antenna_nets $name }
}
set antenna_all [check_antennas -report_file $report_dir/check_antenna.rpt]
# A pass means little where the LEF has no antenna rules, so the count of layers with one is
# reported beside it
set rule_layers 0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer hasDefaultAntennaRule]} { incr rule_layers }
}
set wiring_faults [check_wiring]

set router_violations [count_violations $report_dir/check_route_drc.rpt]
set rule_violations [count_violations $report_dir/check_drc.rpt]
set summary [open $report_dir/route_check.txt w]
puts $summary "checked: $::env(CHECK_DEF)"
puts $summary "router check (detailed_route -check_only): $router_violations violations"
puts $summary "rule check (check_drc): $rule_violations violations"
puts $summary "antenna violations: [llength $antenna_nets] of [llength $changed] changed nets, $antenna_all in the block;\
  layers with antenna rules in the LEF: $rule_layers"
puts $summary "wiring faults (opens, dead ends, rings): $wiring_faults"
close $summary
puts [exec cat $report_dir/route_check.txt]
if {$router_violations + $rule_violations + [llength $antenna_nets] + $wiring_faults > 0} { exit 1 }
