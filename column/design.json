{
 "top": "haarlem_ce_column",
 "files": [
  "build/eco15/src/rtl/haarlem_ce_pkg.sv",
  "build/eco15/src/rtl/apb_clk_side.sv",
  "build/eco15/src/rtl/apb_pclk_side.sv",
  "build/eco15/src/rtl/apb_registers.sv",
  "build/eco15/src/rtl/carrier_feedthrough.sv",
  "build/eco15/src/rtl/clock_gate.sv",
  "build/eco15/src/rtl/coef_sram.sv",
  "build/eco15/src/rtl/complex_rotator.sv",
  "build/eco15/src/rtl/frequency_interpolator.sv",
  "build/eco15/src/rtl/grid_buffer.sv",
  "build/eco15/src/rtl/grid_engine.sv",
  "build/eco15/src/rtl/grid_sram.sv",
  "build/eco15/src/rtl/haarlem_ce.sv",
  "build/eco15/src/rtl/miso_separator.sv",
  "build/eco15/src/rtl/phasor_cordic.sv",
  "build/eco15/src/rtl/pilot_locator.sv",
  "build/eco15/src/rtl/pilot_queue.sv",
  "build/eco15/src/rtl/reset_sync.sv",
  "build/eco15/src/rtl/sync_cell.sv",
  "build/eco15/src/rtl/tap_window.sv",
  "build/eco15/src/rtl/time_interpolator.sv",
  "build/eco15/src/rtl/window_filter.sv",
  "column/rtl/haarlem_ce_column.sv"
 ],
 "inc": [],
 "clocks": [
  {"port": "clk_lower", "period_ns": 1.0, "target_ns": 1.0},
  {"port": "clk_upper", "period_ns": 1.0, "target_ns": 1.0},
  {"port": "pclk_lower", "period_ns": 10.0, "target_ns": 10.0},
  {"port": "pclk_upper", "period_ns": 10.0, "target_ns": 10.0}
 ],
 "reset": {"port": "rst_n_lower", "active": "low", "sync": false},
 "more_resets": [
  {"port": "rst_n_upper", "active": "low", "sync": false},
  {"port": "presetn_lower", "active": "low", "sync": false},
  {"port": "presetn_upper", "active": "low", "sync": false}
 ],
 "bench": {
  "top": "haarlem_ce_column_tb",
  "files": ["column/tb/haarlem_ce_column_tb.sv"],
  "inc": [],
  "data": ["build/column/vectors"],
  "seconds": 12,
  "timescale": "1ns/1ps",
  "plusargs": ["+test=workload", "+test=reset_lower", "+test=reset_upper", "+test=reset_apb"]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco15/src/model/haarlem_ce_model.py",
 "macros": ["fakeram7_256x256", "fakeram_256x128"],
 "platform": "asap7",
 "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/haarlem_ce_column_func.sdc"]},
 "goal": {"figure": "bench_symbol_cycles", "claimed": null},
 "lineage": {
  "kind": "own",
  "documents": [
   "Mode detection, synchronization, and channel estimation for DVB-T OFDM receiver",
   "Frequency-domain interpolation-based channel estimation in pilot-aided OFDM systems"
  ]
 }
}
