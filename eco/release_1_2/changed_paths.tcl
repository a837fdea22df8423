# Slack at the endpoints that the release 1.2 change reaches, at one corner a session
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out_dir $::env(RESULTS_DIR)
set corner $::env(CORNER)
set_thread_count $threads

if {$corner eq "slow"} { set libraries $liberty_files } else { set libraries $fast_liberty_files }
foreach lib $libraries { read_liberty $lib }
read_db $out_dir/final/haarlem_ce.odb
read_spef $out_dir/final/haarlem_ce.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

# Registers whose next state the change rewires, and the APB response ports
set endpoints {}
foreach name {acknowledge answer_error state[0] state[1] command[0]} {
  lappend endpoints [get_pins "u_registers.u_clk_side.$name\$_DFFE_PP_/D"]
}
foreach name {state[0] request transfer_owned ctrl_enable} {
  lappend endpoints [get_pins "u_registers.u_pclk_side.$name\$_DFFE_PP_/D"]
}
lappend endpoints [get_ports apb_pready] [get_ports apb_pslverr]

set report [open $out_dir/reports/changed_paths_$corner.txt w]
puts $report "corner $corner, func mode, extracted; slack in ps"
foreach endpoint $endpoints {
  set name [get_full_name $endpoint]
  puts $report [format "%-52s setup %8.1f   hold %8.1f" $name [get_property $endpoint slack_max] \
    [get_property $endpoint slack_min]]
}
close $report
puts [exec cat $out_dir/reports/changed_paths_$corner.txt]
