rtl/haarlem_ce_pkg.sv
rtl/apb_clk_side.sv
rtl/apb_pclk_side.sv
rtl/apb_registers.sv
rtl/carrier_feedthrough.sv
rtl/clock_gate.sv
rtl/coef_sram.sv
rtl/complex_rotator.sv
rtl/frequency_interpolator.sv
rtl/grid_buffer.sv
rtl/grid_engine.sv
rtl/grid_sram.sv
rtl/haarlem_ce.sv
rtl/miso_separator.sv
rtl/phasor_cordic.sv
rtl/pilot_locator.sv
rtl/pilot_queue.sv
rtl/reset_sync.sv
rtl/sync_cell.sv
rtl/tap_window.sv
rtl/time_interpolator.sv
rtl/window_filter.sv
