# Synthesis for the release 1.1 ECO: gatesyn tools/eco_synth.tcl OUT_DIR SDC FILE_LIST [CHOICES]
# The settings are those of tools/synth.tcl, so that the frozen RTL gives the 1.0 netlist byte for
# byte; the run also writes its choices. With CHOICES from that run, the patched RTL is built
# like the frozen one wherever the text is the same (synthesize -like), so that the new netlist
# stays close to the routed block and can be proved against it.
lassign $argv out_dir sdc_file file_list choices
file mkdir $out_dir
set_thread_count 4

# Libraries, slow corner
# The first library sets the units (ps, fF), so the SRAM views, which are in ns and pF,
# come last. Synthesis maps to LVT alone; layout swaps cells to SLVT where a path needs it.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
# The clock_gate wrapper instantiates the RVT gate by name
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
read_liberty $lib_dir/fakeram7_256x256.lib
read_liberty $lib_dir/fakeram_256x128.lib

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef

# Cells kept out
# Flops without a scan twin (Q-output and set/reset flops) would be left out of the chains,
# and the scan flops themselves go in only at layout. The smallest sizes crowd the pins.
set_dont_use {
  *_ASAP7_75t_R
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  SDF* ICG* DHL* DLL*
}

# Registers as written, for the checks that pair them with the RTL
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
set files {}
foreach line [split [read [open $file_list]] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} { lappend files $line }
}
read_rtl -top haarlem_ce {*}$files
read_sdc -read_dir /opt/signoff $sdc_file

# Clock gates stay as the RTL places them, also one whose enable turns out constant
set_dont_touch [get_cells -hierarchical *.u_icg]

# The stages guide the equivalence check
if {$choices ne ""} {
  synthesize -stages $out_dir/stages -like $choices
} else {
  synthesize -stages $out_dir/stages
}

report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_register_record -flat $out_dir/registers.tsv
write_netlist -flat $out_dir/haarlem_ce.v
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
report_choices > $out_dir/choices.txt
