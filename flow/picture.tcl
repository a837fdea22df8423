# Picture of the placed haarlem_ce, without the power grid
source [file join [file dirname [info script]] settings.tcl]
set out_dir $::env(RESULTS_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $out_dir/haarlem_ce_placed.def

save_image -width 1600 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Misc/Instances/Names" false} $out_dir/reports/layout.png

# Small copy for the README
save_image -width 1000 -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Misc/Instances/Names" false} $out_dir/reports/layout_small.jpg
