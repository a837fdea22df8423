# Hand-off views of haarlem_ce at one corner: the Liberty timing model, the constraints of
# each mode as read, and the parasitics. The slow corner's session also writes what no
# corner changes: the LEF abstract and the netlists. Each corner runs in a session of its
# own, since with several corners loaded every model takes the slow clock-to-output.
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)
set final_dir $out_dir/final
set views_dir $out_dir/views
set corner [string toupper $::env(CORNER)]
set name haarlem_ce_[string tolower $corner]
set corner_dir $views_dir/[string tolower $corner]
file mkdir $corner_dir
set_thread_count $threads

# Libraries of the corner; the SRAMs have one typical view for all corners
set corner_liberty_files {}
foreach vt {LVT SLVT} {
  lappend corner_liberty_files \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
}
lappend corner_liberty_files $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_220123.lib \
  $lib_dir/fakeram7_256x256.lib $lib_dir/fakeram_256x128.lib
foreach lib $corner_liberty_files { read_liberty $lib }
read_db $final_dir/haarlem_ce.odb
read_spef $final_dir/haarlem_ce.spef

# Timing model
# From the functional constraints without port drivers, which the model would count into
# every arc.
set ::clock_tree_built 1
read_sdc $::env(SDC_VIEWS)
write_timing_model -library_name $name -cell_name haarlem_ce $corner_dir/$name.lib

# Constraints of each mode, as read
# Reading a mode drops the model's constraints, which are written by then.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SDC_SHIFT)
write_sdc -mode func $corner_dir/haarlem_ce_func.sdc
write_sdc -mode shift $corner_dir/haarlem_ce_shift.sdc

# Parasitics
# The kit has one set of extraction rules, so each corner's SPEF is the final stage's.
file copy -force $final_dir/haarlem_ce.spef $corner_dir/$name.spef

if {$corner eq "SS"} {
  # Netlists: the logic alone, and every cell with its supplies
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach pattern $physical_cells {
        if {[string match $pattern [$master getName]]} { lappend physical_masters [$master getName] }
      }
    }
  }
  write_verilog -remove_cells $physical_masters $views_dir/haarlem_ce.v
  write_verilog -include_pwr_gnd $views_dir/haarlem_ce_physical.v

  # LEF abstract
  # The notch holds no cell, wire or pin: its obstructions and blockage only kept the
  # block's own tools out, and the abstract writer obstructs all that lies outside a
  # notched die on every layer. Without them, and from the die's bounding rectangle, the
  # abstract shows the notch as it is, free for the top on every layer.
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set notch [list [expr {round($notch_x * $dbu)}] [expr {round($notch_y * $dbu)}]]
  proc in_notch {box} {
    expr {[$box xMin] >= [lindex $::notch 0] && [$box yMin] >= [lindex $::notch 1]}
  }
  foreach obstruction [$block getObstructions] {
    if {[in_notch [$obstruction getBBox]]} { odb::dbObstruction_destroy $obstruction }
  }
  foreach blockage [$block getBlockages] {
    if {[in_notch [$blockage getBBox]]} { odb::dbBlockage_destroy $blockage }
  }
  set die [$block getDieArea]
  $block setDieArea [odb::Rect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
  write_abstract_lef $views_dir/haarlem_ce.lef

  # Shapes of the abstract that reach into the notch
  set file [open $views_dir/haarlem_ce.lef]
  set shapes 0
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*RECT\s+(?:MASK \d+ )?([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)} $line -> x0 y0 x1 y1] &&
        max($x0, $x1) > $notch_x && max($y0, $y1) > $notch_y} {
      incr shapes
    }
  }
  close $file
  if {$shapes} { error "the abstract has $shapes shapes in the notch" }
  puts "abstract: [expr {[$die xMax] / double($dbu)}] x [expr {[$die yMax] / double($dbu)}] um,\
    notch of $notch_width x $notch_height um at ($notch_x, $notch_y) free of pins and obstructions"
}
