# Agreement of haarlem_ce's Liberty model with its routed timing at one corner, under the
# same constraints and parasitics. It runs twice, each time in a fresh session:
#   DATABASE=final.odb SPEF=final.spef SDC=views.sdc CORNER=ss ARCS=routed.tsv TOOL -exit check_liberty.tcl
#   MODEL=haarlem_ce_ss.lib SDC=views.sdc CORNER=ss ARCS=routed.tsv REPORT=check.txt TOOL -exit check_liberty.tcl
# The first measures every port arc of the routed block and writes them to ARCS. The second
# measures the same arcs through the model, in a netlist that holds one instance of it, so
# that they are read as a timer at the top reads them; it compares the two, prints the
# worst arcs and a verdict, and fails where an arc is off by more than LIMIT ps (10).
#
# Arcs, in ps at the corner with the constraints' derates, without clock uncertainty or
# reconvergence credit:
#   setup, hold               data delay from an input to a register, against the clock port
#   clock_to_output           clock port to output, late and early
#   combinational             input to output, late and early
source [file join [file dirname [info script]] .. flow settings.tcl]
set corner [string toupper $::env(CORNER)]
set arcs_file $::env(ARCS)
set limit [expr {[info exists ::env(LIMIT)] ? $::env(LIMIT) : 10.0}]
set_thread_count $threads

# Cell libraries of the corner; the SRAMs have one typical view for all corners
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

# Design: the routed block, or one instance of its model with each pin on a port
set measuring_model [info exists ::env(MODEL)]
if {$measuring_model} {
  read_liberty $::env(MODEL)
  set model_cell [lindex [get_lib_cells */haarlem_ce] 0]
  set widths {}
  set directions {}
  foreach pin [get_lib_pins -of_objects $model_cell] {
    set name [get_name $pin]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    set width [expr {[dict exists $widths $name] ? [dict get $widths $name] : 0}]
    dict set widths $name [expr {max($width, $bit + 1)}]
    dict set directions $name [get_property $pin direction]
  }
  set harness [file join [file dirname $::env(REPORT)] model_harness.v]
  set file [open $harness w]
  puts $file "module model_harness ([join [dict keys $widths] {, }]);"
  dict for {name width} $widths {
    puts $file "  [dict get $directions $name] [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
  }
  puts $file "  haarlem_ce u_block ([join [lmap name [dict keys $widths] { format ".%s(%s)" $name $name }] {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $harness
  link_design model_harness
} else {
  read_db $::env(DATABASE)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
if {!$measuring_model} { read_spef $::env(SPEF) }

# Measurement
proc ps {seconds} { expr {$seconds * 1e12} }
proc edge_name {mark} { expr {$mark eq "^" ? "rise" : "fall"} }
proc keep {key value worst} {
  upvar #0 measured measured
  if {![dict exists $measured $key] || [tcl::mathfunc::$worst $value [dict get $measured $key]] == $value} {
    dict set measured $key $value
  }
}
proc data_delay {end} {
  set points [get_property $end points]
  expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}
}

set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set measured {}
foreach port [all_inputs] {
  set input [get_full_name $port]
  if {$input in $clock_ports} continue
  foreach edge {rise fall} {
    foreach side {max min} {
      set ends [find_timing_paths -${edge}_from $port -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 100]
      foreach end $ends {
        if {[$end is_output_delay]} {
          set output [get_full_name [get_property $end endpoint]]
          set key [list combinational_[expr {$side eq "max" ? "late" : "early"}] $output $input \
            $edge>[edge_name [$end end_transition]]]
          keep $key [data_delay $end] $side
        } elseif {[$end is_check] || [$end is_path_delay]} {
          set clock [get_name [$end target_clk]]
          set latency [ps [expr {[$end target_clk_arrival] - [$end target_clk_time]}]]
          set margin [ps [$end margin]]
          if {$side eq "max"} {
            keep [list setup $input $clock $edge] [expr {[data_delay $end] + $margin - $latency}] max
          } else {
            keep [list hold $input $clock $edge] [expr {$latency + $margin - [data_delay $end]}] max
          }
        }
      }
    }
  }
}
foreach port [all_outputs] {
  set output [get_full_name $port]
  foreach side {max min} {
    set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 10000]
    foreach end $ends {
      # Paths from input ports are the combinational arcs above
      if {[string first / [get_full_name [get_property $end startpoint]]] < 0} continue
      set clock [get_property $end startpoint_clock]
      set last [lindex [get_property $end points] end]
      set arrival [expr {[get_property $last arrival] - [ps [lindex [$clock waveform] 0]]}]
      set key [list clock_to_output_[expr {$side eq "max" ? "late" : "early"}] $output [get_name $clock] \
        [edge_name [$end end_transition]]]
      keep $key $arrival $side
    }
  }
}

# Clock latency, shown beside the arcs but not judged: the model gives it without the
# derates, which a timer adds to the model's arcs but not to the latency inside a macro.
with_output_to_variable text [list report_clock_latency -include_internal_latency -digits 3]
set edge ""
foreach line [split $text \n] {
  regexp {^Clock (\S+)} $line -> clock
  regexp {^(rise|fall) -> } $line -> edge
  if {$edge eq "rise" && [regexp {^\s*([-\d.]+)\s+([-\d.]+) latency$} $line -> early late]} {
    dict set measured [list clock_latency_early $clock {} rise] $early
    dict set measured [list clock_latency_late $clock {} rise] $late
  }
}

if {!$measuring_model} {
  set file [open $arcs_file w]
  puts $file "# Port arcs of the routed haarlem_ce at $corner, ps: kind, port, related, edge, value"
  dict for {key value} $measured { puts $file [join [concat $key [format %.2f $value]] \t] }
  close $file
  puts "[dict size $measured] arcs of the routed block at $corner written to $arcs_file"
  exit
}

# Comparison
set routed {}
foreach line [split [string trim [read [set file [open $arcs_file]]]] \n] {
  if {[string match #* $line]} continue
  set fields [split $line \t]
  dict set routed [lrange $fields 0 3] [lindex $fields 4]
}
close $file

set rows {}
set within 0
set beyond 0
foreach key [lsort -unique [concat [dict keys $measured] [dict keys $routed]]] {
  set model [expr {[dict exists $measured $key] ? [dict get $measured $key] : ""}]
  set layout [expr {[dict exists $routed $key] ? [dict get $routed $key] : ""}]
  set judged [expr {![string match clock_latency* [lindex $key 0]]}]
  if {$model eq "" || $layout eq ""} {
    set difference inf
    set note [expr {$model eq "" ? "not in the model" : "not in the layout"}]
  } else {
    set difference [expr {$model - $layout}]
    set note ""
  }
  set off [expr {$difference eq "inf" || abs($difference) > $limit}]
  if {!$judged} {
    set note "not judged"
  } elseif {$off} {
    incr beyond
  } else {
    incr within
  }
  lappend rows [list [expr {$difference eq "inf" ? 1e9 : abs($difference)}] $key $model $layout $difference $judged $off $note]
}

proc number {value} { expr {$value eq "" ? "-" : [format %.1f $value]} }
set shown 0
set lines [list "Liberty model $::env(MODEL) against the routed block at $corner, ps (model minus layout)" \
  [format "%-22s %-22s %-12s %-10s %9s %9s %8s  %s" kind port related edge model layout diff note]]
foreach row [lsort -real -decreasing -index 0 $rows] {
  lassign $row size key model layout difference judged off note
  if {$judged && ($off || $shown < 25)} {
    incr shown
    lassign $key kind port related edge
    lappend lines [format "%-22s %-22s %-12s %-10s %9s %9s %8s  %s" $kind $port $related $edge [number $model] \
      [number $layout] [expr {$difference eq "inf" ? "-" : [format %+.1f $difference]}] $note]
  }
}
lappend lines "" "Worst difference by kind"
foreach kind {setup hold clock_to_output_late clock_to_output_early combinational_late combinational_early} {
  set of_kind [lsearch -all -inline -index {1 0} $rows $kind]
  if {![llength $of_kind]} continue
  set worst [lindex [lsort -real -decreasing -index 0 $of_kind] 0]
  lassign [lindex $worst 1] kind port related edge
  lappend lines [format "  %-22s %4d arcs, worst %s on %s %s %s" $kind [llength $of_kind] \
    [expr {[lindex $worst 4] eq "inf" ? "missing" : [format "%+.1f ps" [lindex $worst 4]]}] $port $related $edge]
}
lappend lines "" "Clock latency at the register clock pins (not judged)"
foreach row [lsearch -all -inline -index 5 $rows 0] {
  lassign $row size key model layout difference
  lappend lines [format "  %-22s %-6s model %s layout %s ps" [lindex $key 0] [lindex $key 1] [number $model] [number $layout]]
}
lappend lines "" "liberty agreement: $within arcs within [format %g $limit] ps, $beyond beyond"
set file [open $::env(REPORT) w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
if {$beyond} { exit 1 }
