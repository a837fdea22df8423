{
 "top": "haarlem_ce",
 "files": [
  "rtl/haarlem_ce_pkg.sv",
  "rtl/apb_clk_side.sv",
  "rtl/apb_pclk_side.sv",
  "rtl/apb_registers.sv",
  "rtl/carrier_feedthrough.sv",
  "rtl/clock_gate.sv",
  "rtl/coef_sram.sv",
  "rtl/complex_rotator.sv",
  "rtl/frequency_interpolator.sv",
  "rtl/grid_buffer.sv",
  "rtl/grid_engine.sv",
  "rtl/grid_sram.sv",
  "rtl/haarlem_ce.sv",
  "rtl/miso_separator.sv",
  "rtl/phasor_cordic.sv",
  "rtl/pilot_locator.sv",
  "rtl/pilot_queue.sv",
  "rtl/reset_sync.sv",
  "rtl/sync_cell.sv",
  "rtl/tap_window.sv",
  "rtl/time_interpolator.sv",
  "rtl/window_filter.sv"
 ],
 "inc": [],
 "clocks": [
  {
   "port": "clk",
   "period_ns": 1.0,
   "target_ns": 1.0
  },
  {
   "port": "pclk",
   "period_ns": 10.0,
   "target_ns": 10.0
  }
 ],
 "reset": {
  "port": "rst_n",
  "active": "low",
  "sync": false
 },
 "more_resets": [
  {
   "port": "presetn",
   "active": "low",
   "sync": false
  }
 ],
 "bench": {
  "top": "haarlem_ce_tb",
  "files": [
   "tb/haarlem_ce_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/vectors"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload",
   "+test=sizes",
   "+test=patterns",
   "+test=miso_siso",
   "+test=reset_clk",
   "+test=reset_apb",
   "+test=coef_apb",
   "+test=header",
   "+test=errors",
   "+test=frame",
   "+test=shift",
   "+test=back_to_back"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "model/haarlem_ce_model.py",
 "macros": [
  "fakeram7_256x256",
  "fakeram_256x128"
 ],
 "platform": "asap7",
 "flow": {
  "config": "flow/settings.tcl",
  "sdc": [
   "constraints/haarlem_ce_func.sdc"
  ]
 },
 "goal": {
  "figure": "bench_symbol_cycles",
  "claimed": null
 },
 "lineage": {
  "kind": "own",
  "documents": [
   "Mode detection, synchronization, and channel estimation for DVB-T OFDM receiver",
   "Frequency-domain interpolation-based channel estimation in pilot-aided OFDM systems"
  ]
 }
}
