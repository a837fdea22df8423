# Picture of the routed haarlem_ce, signal wires shown and the power grid left out
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/final/haarlem_ce.def

set options [list -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Misc/Instances/Names" false}]
save_image -width 1600 {*}$options $out_dir/reports/routed.png

# Small copy for the README
save_image -width 700 {*}$options $out_dir/reports/routed_small.jpg
