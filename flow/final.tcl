# Final views of haarlem_ce: DEF, database, netlists, parasitics, and timing in both modes at both corners
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set final_dir $out_dir/final
set report_dir $out_dir/reports
file mkdir $final_dir $report_dir
set_thread_count $threads

foreach lib [concat $liberty_files $fast_liberty_files] { read_liberty $lib }
read_db $out_dir/fill.odb

# Layout
# Extraction drops the router's patches from the database, so the layout is written first.
write_def $final_dir/haarlem_ce.def
write_db $final_dir/haarlem_ce.odb

# Netlists: the logic alone, and every cell with its supplies
set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    foreach pattern $physical_cells {
      if {[string match $pattern [$master getName]]} { lappend physical_masters [$master getName] }
    }
  }
}
write_verilog -remove_cells $physical_masters $final_dir/haarlem_ce.v
write_verilog -include_pwr_gnd $final_dir/haarlem_ce_physical.v

# Parasitics
# The kit has one set of extraction rules, which serves both corners. The constraints come
# after them, as sign-off reads them, so that the port delays count from the register
# nearest the mean clock arrival with the extracted wires.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $final_dir/haarlem_ce.spef

# Timing
set_mode func
set_mode shift
set scenes {func_slow func_fast shift_slow shift_fast}
define_scene func_slow -mode func -liberty $liberty_files
define_scene func_fast -mode func -liberty $fast_liberty_files
define_scene shift_slow -mode shift -liberty $liberty_files
define_scene shift_fast -mode shift -liberty $fast_liberty_files
read_spef $final_dir/haarlem_ce.spef
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)

set summary [open $report_dir/final_timing.txt w]
puts $summary "Routed haarlem_ce, extracted; SS is the slow corner, FF the fast one"
foreach scene $scenes {
  puts $summary [format "%-11s setup WNS %8.1f ps TNS %10.1f ps   hold WNS %8.1f ps TNS %10.1f ps" $scene \
    [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
    [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
}
close $summary
file copy -force $report_dir/final_timing.txt $final_dir/haarlem_ce_timing.txt
puts [exec cat $report_dir/final_timing.txt]
foreach scene $scenes {
  report_checks -path_delay max -scenes $scene -group_path_count 5 -format end > $report_dir/final_setup_$scene.rpt
  report_checks -path_delay min -scenes $scene -group_path_count 5 -format end > $report_dir/final_hold_$scene.rpt
}
# Sign-off measures slew, load and fanout on the trees of scan_en and test_mode too, which
# their case analysis hides here, so the limits are reported with both enables free.
set_mode func
unset_case_analysis [get_ports {scan_en test_mode}]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/final_limits.rpt
