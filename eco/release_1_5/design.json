{
 "top": "haarlem_ce",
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
  "build/eco15/src/rtl/window_filter.sv"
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
   "build/eco15/src/tb/haarlem_ce_tb.sv"
  ],
  "inc": [],
  "data": [
   "build/eco15/vectors"
  ],
  "seconds": 20,
  "timescale": "1ns/1ps",
  "plusargs": [
   "+test=workload +vectors=build/eco15/vectors",
   "+test=sizes +vectors=build/eco15/vectors",
   "+test=patterns +vectors=build/eco15/vectors",
   "+test=miso_siso +vectors=build/eco15/vectors",
   "+test=reset_clk +vectors=build/eco15/vectors",
   "+test=reset_apb +vectors=build/eco15/vectors",
   "+test=coef_apb +pclk_offset_ps=8750 +vectors=build/eco15/vectors",
   "+test=header +vectors=build/eco15/vectors",
   "+test=errors +vectors=build/eco15/vectors",
   "+test=frame +vectors=build/eco15/vectors",
   "+test=shift +vectors=build/eco15/vectors",
   "+test=back_to_back +vectors=build/eco15/vectors"
  ]
 },
 "spec": "doc/spec.rst",
 "model": "build/eco15/src/model/haarlem_ce_model.py",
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
