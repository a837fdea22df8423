# Placement of haarlem_ce, with the scan chains stitched after the first global placement
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $out_dir/power.odb
# scan_en and test_mode free, so that repair sees their trees (the constraints tell why)
set ::scan_enables_free 1
read_sdc $::env(SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_dont_use $slvt_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment

# Feedthrough fence
# The carrier bus registers sit halfway between the south and north pins, so that the
# paths in from cbus_in_ and out to cbus_out_ share the run across the die evenly.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set band_left [expr {[lindex $grid_column_x 1] + $grid_sram_width + $row_halo}]
set band_right [expr {[lindex $grid_column_x 2] - $row_halo}]
set fence_bottom [expr {$die_height / 2 - $feedthrough_fence_height / 2}]
set fence_top [expr {$die_height / 2 + $feedthrough_fence_height / 2}]
set region [odb::dbRegion_create $block feedthrough]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [expr {round($band_left * $dbu)}] [expr {round($fence_bottom * $dbu)}] \
  [expr {round($band_right * $dbu)}] [expr {round($fence_top * $dbu)}]
set group [odb::dbGroup_create $region feedthrough]
set fenced 0
foreach cell [get_fanin -to [get_ports cbus_out_*] -startpoints_only -only_cells] {
  set inst [$block findInst [get_full_name $cell]]
  if {$inst ne "NULL" && [[$inst getMaster] isSequential]} {
    $group addInst $inst
    incr fenced
  }
}
if {$fenced != 64} { error "found $fenced carrier bus registers, not 64" }

# Global placement
global_placement -timing_driven -density $place_density

# Scan chains and the scan-enable tree, which brings scan_en its port buffer
source [file join [file dirname [info script]] scan_stitch.tcl]
source [file join [file dirname [info script]] scan_tree.tcl]

# Port buffers
# Every port that meets logic gets a buffer at its pin; scan_en has its own from the tree.
# The resets have no input delay but a bound, which timing repair won back by taking their
# buffers out, so theirs go in by name and are kept.
foreach port {rst_n presetn} {
  set_dont_touch [insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer \
    -net_name ${port}_buffered]
}
buffer_ports -inputs -outputs

# Repair
estimate_parasitics -placement
repair_design
unset_dont_use $slvt_cells
set_dont_use $dont_use_cells
repair_timing -setup -skip_last_gasp
set_dont_use $slvt_cells

# Detailed placement
detailed_placement
improve_placement
check_placement

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area
write_db $out_dir/place.odb
