# Haarlem-CE, functional mode (ps, fF)

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name pclk -period 10000 [get_ports pclk]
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
# The timing views leave them out (haarlem_ce_views.sdc sets without_port_drivers), since a
# timing model would count the driver into every arc.
if {![info exists ::without_port_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk pclk}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {rst_n presetn}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports cbus_in_*]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {scan_en test_mode scan_in*}]
}

# Loads
# The load on the carrier-bus outputs is the cbus_in pin of the instance above, which the
# Liberty models give as 7.9 to 18.0 fF (wire to its port buffer included).
set_load 20 [get_ports cbus_out_*]
set_load 5 [get_ports est_*]
set_load 5 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_load 3 [get_ports scan_out*]

set clk_outside [at_mean_arrival clk]
set pclk_outside [at_mean_arrival pclk]

# Carrier bus
# The specification allows 350 ps outside each side of the instance, but in the column the
# bus leaves one instance's register and enters the next one's with nothing in between, so
# each instance keeps its own pin-to-register and register-to-pin paths within 350 ps.
set_input_delay {*}$clk_outside -max 650 [get_ports cbus_in_*]
set_input_delay {*}$clk_outside -min 0 [get_ports cbus_in_*]
set_output_delay {*}$clk_outside -max 650 [get_ports cbus_out_*]
set_output_delay {*}$clk_outside -min 0 [get_ports cbus_out_*]

# Estimate port
set_output_delay {*}$clk_outside -max 450 [get_ports est_*]
set_output_delay {*}$clk_outside -min 0 [get_ports est_*]

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4500 $apb_inputs
set_input_delay {*}$pclk_outside -min 0 $apb_inputs
set_output_delay {*}$pclk_outside -max 4500 $apb_outputs
set_output_delay {*}$pclk_outside -min 0 $apb_outputs

# Scan and test
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$clk_outside -max 500 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -min 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$clk_outside -max 500 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 500 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$pclk_outside -max 5000 [get_ports {scan_in[15]}]
set_input_delay {*}$pclk_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$pclk_outside -max 5000 [get_ports {scan_out[15]}]
set_output_delay {*}$pclk_outside -min 0 [get_ports {scan_out[15]}]

# Scan and test are off in functional use. Shift mode holds both enables at 1 and times
# their paths at the shift speed. Sign-off, synthesis and the timing views read these lines.
if {![info exists ::scan_enables_free]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The layout flow sets ::scan_enables_free, so that its repairs see the trees of both
  # enables, whose slew and load sign-off measures. Their paths stay untimed, as under the
  # case analysis of either mode, since timing them at 1 GHz would have repair rebuild the
  # tree of 16,000 SE pins for a 500 ps budget that no mode checks.
  set_false_path -from [get_ports {scan_en test_mode}]
}

# Resets
# Each reset is sampled by the two-flop synchronizer of its own domain and has no clock
# outside, so only its wire delay to the first stage is bounded and hold is not checked.
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# Crossings between clk and pclk
# The clocks are asynchronous and every crossing goes through a synchronizer or a handshake
# that holds the data stable, so each path is only bounded to one clk period and has no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
