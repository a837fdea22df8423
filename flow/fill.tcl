# Fill of haarlem_ce: decaps and filler cells in every gap of the rows
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $out_dir/eco.odb

filler_placement $fill_cells
global_connect
check_placement
report_design_area
write_db $out_dir/fill.odb
