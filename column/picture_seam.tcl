# The carrier-bus band where the two instances meet, with the 64 link nets highlighted
source [file join [file dirname [info script]] .. flow settings.tcl]
set column_dir $::env(COLUMN_DIR)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $column_dir/final/haarlem_ce_column.def

foreach net [get_nets cbus_link_*] {
  select -type Net -name [get_full_name $net] -highlight 0
}

# The band from 6 um below the seam to 6 um above it
set options [list -display_option {"Nets/Power" false} -display_option {"Nets/Ground" false} \
  -display_option {"Misc/Instances/Names" false}]
save_image -area {84 288 98 300} -width 800 {*}$options $column_dir/seam.jpg
exit
