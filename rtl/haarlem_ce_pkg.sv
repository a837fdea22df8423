package haarlem_ce_pkg;

  // Sizing
  localparam int TAPS_DEFAULT = 8;
  localparam int PIPE_CYCLES = 40;
  localparam int MAX_DX = 24;

  // Unit timing, in clk edges after the carrier's edge on cbus_in_
  localparam int LOC_STAGE = 4;
  localparam int TI_DEADLINE = 20;

  // Header fields
  localparam int HDR_FFT_LSB = 0;
  localparam int HDR_EXT = 3;
  localparam int HDR_PP_LSB = 4;
  localparam int HDR_PHASE_LSB = 7;
  localparam int HDR_REF = 11;
  localparam int HDR_TYPE_LSB = 12;
  localparam int HDR_FRAME_START = 14;
  localparam int HDR_MISO = 15;
  localparam int HDR_SET_LSB = 16;

  // Symbol types
  localparam logic [1:0] TYPE_DATA = 2'd0;
  localparam logic [1:0] TYPE_P2 = 2'd1;
  localparam logic [1:0] TYPE_CLOSING = 2'd2;

  // Grid
  localparam int GRID_WORDS = 929;
  localparam int MAX_BEARING = 4645;

  function automatic int latency_for(input int taps);
    return MAX_DX * (taps / 2) + PIPE_CYCLES;
  endfunction

endpackage
