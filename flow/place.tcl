# Placement of haarlem_ce, with the scan chains stitched after the first global placement
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set_thread_count $threads

foreach lib $liberty_files { read_liberty $lib }
read_db $out_dir/power.odb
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

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Port buffers
# Every input that reaches logic gets a buffer at its pin. buffer_ports leaves out the enables
# that the constraints hold by case analysis, so those get theirs by name.
buffer_ports -inputs
foreach port {scan_en test_mode} {
  insert_buffer -net $port -buffer_cell $port_buffer_cell -buffer_name ${port}_port_buffer -net_name ${port}_buffered
}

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
