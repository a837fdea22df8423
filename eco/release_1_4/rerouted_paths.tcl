# Slack at every pin of the release 1.4 rerouted nets, at one corner a session
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set corner $::env(CORNER)
set layout_dir $::env(LAYOUT_DIR)
set_thread_count $threads

if {$corner eq "slow"} { set libraries $liberty_files } else { set libraries $fast_liberty_files }
foreach lib $libraries { read_liberty $lib }
read_db $layout_dir/haarlem_ce.odb
read_spef $layout_dir/haarlem_ce.spef
set ::clock_tree_built 1
read_sdc $::env(SDC)

set nets {}
foreach line [split [exec cat $::env(REROUTED_NETS)] "\n"] {
  if {[string trim $line] ne ""} { lappend nets [string trim $line] }
}

proc slack_text {value} {
  if {abs($value) > 1e6} { return "       -" }
  format %8.1f $value
}

# The driver's slack is the worst of every path through the net
set report [open $::env(REPORT) w]
puts $report "$layout_dir, corner $corner, func mode, extracted; slack in ps"
foreach name $nets {
  set net [get_nets $name]
  if {$net eq ""} { error "rerouted paths: no net $name in $layout_dir" }
  set loads [dict create]
  foreach pin [get_pins -of_objects $net -filter "direction == input"] { dict set loads [get_full_name $pin] $pin }
  set pins [get_pins -of_objects $net -filter "direction == output"]
  foreach pin_name [lsort [dict keys $loads]] { lappend pins [dict get $loads $pin_name] }
  foreach pin $pins {
    set role [expr {[get_property $pin direction] eq "output" ? "driver" : "load"}]
    puts $report [format "%-24s %-6s %-52s setup %s   hold %s" $name $role [get_full_name $pin] \
      [slack_text [get_property $pin slack_max]] [slack_text [get_property $pin slack_min]]]
  }
}
close $report
puts [exec cat $::env(REPORT)]
