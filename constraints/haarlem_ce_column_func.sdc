# Haarlem-CE column, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
# Each clock reaches both instances through its own port. The chip balances the two, so both
# ports carry one clock here, and the project's seam sweep times their offset.
create_clock -name clk -period 1000 [get_ports {clk_lower clk_upper}]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports {pclk_lower pclk_upper}]
set_clock_uncertainty -setup 300 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the cells' derate
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_256x256]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_lower clk_upper pclk_lower pclk_upper}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n_lower rst_n_upper presetn_lower presetn_upper}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports cbus_in_*]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {apb_*_psel apb_*_penable apb_*_pwrite apb_*_paddr* apb_*_pwdata*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_*_en test_mode_* scan_*_in*}]

# Loads
# The column's carrier-bus outputs drive the cbus_in pin of the instance above it.
set_load 20 [get_ports cbus_out_*]
set_load 5 [get_ports est_*]
set_load 5 [get_ports {apb_*_prdata* apb_*_pready apb_*_pslverr}]
set_load 3 [get_ports scan_*_out*]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Carrier bus
# The ends of the column keep the block's budgets: the bus leaves one instance's register and
# enters the next one's with nothing in between, so each instance keeps its own pin-to-register
# and register-to-pin paths within the 350 ps that the specification gives outside.
set_input_delay {*}$clk_outside -max 650 [get_ports cbus_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports cbus_in_*]
set_output_delay {*}$clk_outside -max 650 [get_ports cbus_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports cbus_out_*]

# Estimate ports
set_output_delay {*}$clk_outside -max 450 [get_ports est_*]
set_output_delay {*}$clk_outside -min 0 [get_ports est_*]

# APB of each instance
set apb_inputs [get_ports {apb_*_psel apb_*_penable apb_*_pwrite apb_*_paddr* apb_*_pwdata*}]
set apb_outputs [get_ports {apb_*_prdata* apb_*_pready apb_*_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan and test
# Chains 0 to 14 of each instance are in the clk domain and chain 15 in the pclk domain.
foreach instance {lower upper} {
  set clk_scan_in {}
  set clk_scan_out {}
  for {set chain 0} {$chain < 15} {incr chain} {
    lappend clk_scan_in scan_${instance}_in\[$chain\]
    lappend clk_scan_out scan_${instance}_out\[$chain\]
  }
  set_input_delay {*}$clk_outside -max 500 [get_ports "scan_${instance}_en test_mode_${instance}"]
  set_input_delay {*}$clk_outside -min 0 [get_ports "scan_${instance}_en test_mode_${instance}"]
  set_input_delay {*}$clk_outside -max 500 [get_ports $clk_scan_in]
  set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_in]
  set_output_delay {*}$clk_outside -max 500 [get_ports $clk_scan_out]
  set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_out]
  set_input_delay {*}$pclk_outside -max 5000 [get_ports scan_${instance}_in\[15\]]
  set_input_delay {*}$pclk_outside -min 0 [get_ports scan_${instance}_in\[15\]]
  set_output_delay {*}$pclk_outside -max 5000 [get_ports scan_${instance}_out\[15\]]
  set_output_delay {*}$pclk_outside -min 0 [get_ports scan_${instance}_out\[15\]]
}

# Scan and test are off in functional use
set_case_analysis 0 [get_ports {scan_lower_en scan_upper_en}]
set_case_analysis 0 [get_ports {test_mode_lower test_mode_upper}]

# Resets
# Each reset is sampled by the two-flop synchronizer of its own domain and instance and has no
# clock outside, so only its wire delay to the first stage is bounded and hold is not checked.
set_max_delay 500 -ignore_clock_latency -from [get_ports {rst_n_lower rst_n_upper}]
set_false_path -hold -from [get_ports {rst_n_lower rst_n_upper}]
set_max_delay 5000 -ignore_clock_latency -from [get_ports {presetn_lower presetn_upper}]
set_false_path -hold -from [get_ports {presetn_lower presetn_upper}]

# Crossings between clk and pclk
# The clocks are asynchronous and every crossing, inside either instance, goes through a
# synchronizer or a handshake that holds the data stable, so each path is only bounded to one
# clk period and has no hold check. No path runs from one instance's pclk to the other's logic.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
