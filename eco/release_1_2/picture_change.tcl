# Close-up of the release 1.2 change: the rerouted nets highlighted over the placed cells
source [file join [file dirname [info script]] .. .. flow settings.tcl]
set out_dir $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/final/haarlem_ce.def

foreach name [split [string trim [exec cat $out_dir/changed_nets.txt]] "\n"] {
  select -type Net -name $name -highlight 0
}

# The APB block and the two spare clusters in use
set options [list -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Nets/Signal" false} -display_option {"Nets/Clock" false} \
  -display_option {"Misc/Instances/Names" false}]
save_image -area {125 55 195 115} -width 700 {*}$options $out_dir/reports/change.jpg
exit
