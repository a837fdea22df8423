# Routing congestion of the placed haarlem_ce after a trial global route, as a heat map table
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/haarlem_ce_placed.def

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt

gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing rebuild
gui::dump_heatmap Routing $out_dir/reports/congestion.csv
exit
