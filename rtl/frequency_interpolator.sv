// Frequency interpolator: turns the time interpolator's values of the
// pilot-bearing carriers into an estimate pair for every carrier. Each value is
// rotated by the phasor of its carrier and queued, and a window of TAPS values
// moves along the queue as the carriers pass. The polyphase FIR filters the
// window with the coefficient word of the carrier's phase and the result is
// rotated back. Every carrier rides a fixed delay line, placed so that the last
// value its window needs has arrived even at Dx = 24. A carrier whose window
// needs a value that an error cut off leaves as a carrier in error.
module frequency_interpolator
  import haarlem_ce_pkg::*;
#(
  parameter int TAPS = TAPS_DEFAULT  // 6 to 10
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_enable,

  // Carriers from the pilot locator
  input  logic         loc_valid,
  input  logic         loc_sos,
  input  logic         loc_eos,
  input  logic         loc_error,
  input  logic [14:0]  loc_index,
  input  logic         loc_bearing,
  input  logic [12:0]  loc_q,
  input  logic [4:0]   sym_dx,
  input  logic [12:0]  sym_p_last,
  input  logic [2:0]   sym_set,
  input  logic [15:0]  sym_shift,
  input  logic [2:0]   sym_fft,

  // Values from the time interpolator
  input  logic         ti_valid,
  input  logic         ti_first,
  input  logic [11:0]  ti_h1_i,
  input  logic [11:0]  ti_h1_q,
  input  logic [11:0]  ti_h2_i,
  input  logic [11:0]  ti_h2_q,

  // Coefficient access
  input  logic         coef_req,
  input  logic         coef_write,
  input  logic [7:0]   coef_addr,
  input  logic [127:0] coef_wdata,
  output logic [127:0] coef_rdata,
  output logic         coef_done,

  // Estimates
  output logic         est_valid,
  output logic         est_sos,
  output logic         est_eos,
  output logic         est_error,
  output logic [14:0]  est_index,
  output logic [11:0]  est_h1_i,
  output logic [11:0]  est_h1_q,
  output logic [11:0]  est_h2_i,
  output logic [11:0]  est_h2_q,

  output logic         fi_busy
);

  // Stages are counted in clk edges from the edge that samples loc_*
  localparam int HALF = TAPS / 2;
  localparam int LATENCY = latency_for(TAPS);
  localparam int OUT_STAGE = LATENCY - LOC_STAGE - 1;
  localparam int PHASOR_STAGE = 16;
  localparam int ROTATE_STAGE = TI_DEADLINE - LOC_STAGE + 1;
  localparam int VALUE_STAGE = ROTATE_STAGE + 2;
  localparam int WINDOW_STAGE = OUT_STAGE - 5;
  localparam int COEF_STAGE = WINDOW_STAGE - 2;
  localparam int INVERSE_STAGE = WINDOW_STAGE + 2;
  localparam int DRAIN = OUT_STAGE + 2;

  // The window reads the queue head at WINDOW_STAGE. The last value that a
  // carrier needs belongs to the carrier MAX_DX * HALF later and reaches the
  // head at VALUE_STAGE + 2 of that carrier, which leaves 8 cycles to spare at
  // every TAPS.

  // Queue sizes
  // At Dx = 3 a new symbol's values pile up from its first carrier until its
  // window starts, about 8 * HALF + 4 of them, and the rest is margin for
  // symbols cut short by errors.
  localparam int HEAD_DEPTH = HALF + 3;
  localparam int BODY_DEPTH = 7 * HALF + 9;
  localparam int POP_WIDTH = $clog2(HEAD_DEPTH + 1);

  // Symbol tags must tell an older symbol from a newer one among all symbols
  // between the rotation and the window, up to 130 when every carrier starts
  // a symbol, so they count to 512.
  localparam int TAG_WIDTH = 9;

  // Each value waits here from its arrival until its phasor is ready, which
  // is at most 16 values when every carrier starts a symbol.
  localparam int TI_DEPTH = 16;

  // Gated clock
  // The counter is reloaded by every carrier rather than by the end of symbol,
  // so a symbol that stops after a gap without an end strobe still drains.
  logic [$clog2(DRAIN + 1)-1:0] drain_count;
  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= '0;
      fi_busy <= 1'b0;
    end else begin
      if (loc_valid) begin
        drain_count <= $bits(drain_count)'(DRAIN);
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 1'b1;
      end
      fi_busy <= loc_valid || drain_count > $bits(drain_count)'(1);
    end
  end

  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (loc_valid || drain_count != '0 || !rst_n),
    .test_enable (test_enable),
    .clk_out     (gated_clk)
  );

  // Phase word and filter phase of each carrier
  logic [15:0] start_step;
  logic [15:0] phase_step;
  logic [15:0] next_phase;
  logic [15:0] carrier_phase;
  logic [4:0]  spacing;
  logic [4:0]  next_offset;
  logic [4:0]  offset;
  logic [2:0]  filter_set;
  logic        in_spectrum;

  always_comb begin
    case (sym_fft)
      3'd0: start_step = sym_shift << 6;
      3'd1: start_step = sym_shift << 5;
      3'd2: start_step = sym_shift << 4;
      3'd3: start_step = sym_shift << 3;
      3'd4: start_step = sym_shift << 2;
      default: start_step = sym_shift << 1;
    endcase
  end

  assign offset = loc_sos ? 5'd0 : next_offset;

  // The newest value of the carrier's window, at p + HALF, exists in the spectrum
  assign in_spectrum = {1'b0, loc_q} + 14'(HALF) <= {1'b0, sym_p_last};

  always_ff @(posedge gated_clk) begin
    if (loc_valid && loc_sos) begin
      phase_step <= start_step;
      next_phase <= start_step;
      spacing <= sym_dx;
      filter_set <= sym_set;
      next_offset <= 5'd1;
    end else if (loc_valid) begin
      next_phase <= next_phase + phase_step;
      next_offset <= next_offset + 1'b1 == spacing ? 5'd0 : next_offset + 1'b1;
    end
    carrier_phase <= loc_sos ? 16'd0 : next_phase;
  end

  // The locator's own pilot-bearing flag must agree with the phase count
  always_ff @(posedge gated_clk) begin
    if (rst_n && loc_valid && !loc_error) begin
      assert (loc_bearing == (offset == 5'd0));
      assert (!loc_sos || loc_q == 13'd0);
    end
  end

  // Carrier delay line
  // Odd stages hold the complement, so that the inverted output of one flop
  // drives the next directly, since the library's flops have no true output.
  // The *_at names give the true values.
  logic        valid_line [OUT_STAGE];
  logic [17:0] carrier_line [OUT_STAGE];
  logic [7:0]  address_line [COEF_STAGE + 1];
  logic        spectrum_line [WINDOW_STAGE];
  logic [23:0] phasor_line [PHASOR_STAGE+1:INVERSE_STAGE];
  logic [11:0] phasor_cosine, phasor_sine;

  logic        valid_at [OUT_STAGE];
  logic [17:0] carrier_at [OUT_STAGE];
  logic [7:0]  address_at [COEF_STAGE + 1];
  logic        spectrum_at [WINDOW_STAGE];
  logic [23:0] phasor_at [PHASOR_STAGE+1:INVERSE_STAGE];
  logic        window_cut;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < OUT_STAGE; s++) valid_line[s] <= s % 2 == 1;
    end else begin
      valid_line[0] <= loc_valid;
      for (int s = 1; s < OUT_STAGE; s++) valid_line[s] <= !valid_line[s-1];
    end
  end

  always_ff @(posedge gated_clk) begin
    carrier_line[0] <= {loc_sos, loc_eos, loc_error, loc_index};
    address_line[0] <= {loc_sos ? sym_set : filter_set, offset};
    spectrum_line[0] <= in_spectrum;
    for (int s = 1; s < OUT_STAGE; s++) carrier_line[s] <= ~carrier_line[s-1];
    for (int s = 1; s <= COEF_STAGE; s++) address_line[s] <= ~address_line[s-1];
    for (int s = 1; s < WINDOW_STAGE; s++) spectrum_line[s] <= !spectrum_line[s-1];

    // The window's cut-off flag joins the error bit, so the carrier leaves
    // with zero values and est_error like one past the error.
    carrier_line[WINDOW_STAGE+1][15] <= (carrier_at[WINDOW_STAGE][15] || window_cut) ^ (WINDOW_STAGE % 2 == 0);

    phasor_line[PHASOR_STAGE+1] <= {phasor_cosine, phasor_sine} ^ {24{PHASOR_STAGE % 2 == 0}};
    for (int s = PHASOR_STAGE + 2; s <= INVERSE_STAGE; s++) phasor_line[s] <= ~phasor_line[s-1];
  end

  for (genvar s = 0; s < OUT_STAGE; s++) begin : g_carrier_view
    assign valid_at[s] = valid_line[s] ^ (s % 2 == 1);
    assign carrier_at[s] = carrier_line[s] ^ {18{s % 2 == 1}};
  end

  for (genvar s = 0; s <= COEF_STAGE; s++) begin : g_address_view
    assign address_at[s] = address_line[s] ^ {8{s % 2 == 1}};
  end

  for (genvar s = 0; s < WINDOW_STAGE; s++) begin : g_spectrum_view
    assign spectrum_at[s] = spectrum_line[s] ^ (s % 2 == 1);
  end

  for (genvar s = PHASOR_STAGE + 1; s <= INVERSE_STAGE; s++) begin : g_phasor_view
    assign phasor_at[s] = phasor_line[s] ^ {24{s % 2 == 1}};
  end

  // Carrier kinds at a stage
  function automatic logic good(input logic valid, input logic [17:0] carrier);
    return valid && !carrier[15];
  endfunction

  function automatic logic bearing(input logic valid, input logic [17:0] carrier,
                                   input logic [7:0] address);
    return valid && !carrier[15] && address[4:0] == 5'd0;
  endfunction

  function automatic logic first(input logic valid, input logic [17:0] carrier);
    return valid && !carrier[15] && carrier[17];
  endfunction

  // Phasor of every carrier
  phasor_cordic u_phasor (
    .clk    (gated_clk),
    .phase  (carrier_phase),
    .cosine (phasor_cosine),
    .sine   (phasor_sine)
  );

  // Values from the time interpolator
  localparam int TI_POINTER_WIDTH = $clog2(TI_DEPTH);

  logic [48:0] ti_fifo [TI_DEPTH];
  logic [TI_POINTER_WIDTH:0] ti_write, ti_read;
  logic ti_take;
  logic [48:0] ti_oldest;

  assign ti_take = bearing(valid_at[ROTATE_STAGE-1], carrier_at[ROTATE_STAGE-1],
                           address_at[ROTATE_STAGE-1]);
  assign ti_oldest = ti_fifo[ti_read[TI_POINTER_WIDTH-1:0]];

  for (genvar e = 0; e < TI_DEPTH; e++) begin : g_ti_entry
    logic entry_clk;
    logic [48:0] entry;

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (ti_valid && ti_write[TI_POINTER_WIDTH-1:0] == TI_POINTER_WIDTH'(e)),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {ti_first, ti_h1_i, ti_h1_q, ti_h2_i, ti_h2_q};
    end

    assign ti_fifo[e] = entry;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ti_write <= '0;
      ti_read <= '0;
    end else begin
      if (ti_valid) ti_write <= ti_write + 1'b1;
      if (ti_take) ti_read <= ti_read + 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst_n && ti_take) begin
      assert (ti_write != ti_read);
      assert (ti_write - ti_read <= (TI_POINTER_WIDTH + 1)'(TI_DEPTH));
      assert (ti_oldest[48] == first(valid_at[ROTATE_STAGE-1], carrier_at[ROTATE_STAGE-1]));
    end
  end

  // Rotation
  logic [47:0] rotated;

  complex_rotator u_rotate_h1 (
    .clk    (gated_clk),
    .in_i   (ti_oldest[47:36]),
    .in_q   (ti_oldest[35:24]),
    .cosine (phasor_cosine),
    .sine   (phasor_sine),
    .clear  (1'b0),
    .out_i  (rotated[47:36]),
    .out_q  (rotated[35:24])
  );

  complex_rotator u_rotate_h2 (
    .clk    (gated_clk),
    .in_i   (ti_oldest[23:12]),
    .in_q   (ti_oldest[11:0]),
    .cosine (phasor_cosine),
    .sine   (phasor_sine),
    .clear  (1'b0),
    .out_i  (rotated[23:12]),
    .out_q  (rotated[11:0])
  );

  // Queue and window
  logic                        push, push_first;
  logic [TAG_WIDTH-1:0]        symbol_tag, push_tag;
  logic [HEAD_DEPTH-1:0]       head_valid;
  logic [HEAD_DEPTH*TAG_WIDTH-1:0] head_tag;
  logic [HEAD_DEPTH*48-1:0]    head_data;
  logic [POP_WIDTH-1:0]        pop_count;
  logic [TAPS*48-1:0]          window;
  logic                        window_start, window_advance;

  assign push = bearing(valid_at[VALUE_STAGE], carrier_at[VALUE_STAGE], address_at[VALUE_STAGE]);
  assign push_first = first(valid_at[VALUE_STAGE], carrier_at[VALUE_STAGE]);
  assign push_tag = push_first ? symbol_tag + 1'b1 : symbol_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      symbol_tag <= '0;
    end else if (push_first) begin
      symbol_tag <= push_tag;
    end
  end

  pilot_queue #(
    .WIDTH       (48),
    .TAG_WIDTH   (TAG_WIDTH),
    .HEAD_DEPTH  (HEAD_DEPTH),
    .BODY_DEPTH  (BODY_DEPTH)
  ) u_queue (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .push        (push),
    .push_tag    (push_tag),
    .push_data   (rotated),
    .pop_count   (pop_count),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_data   (head_data)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      window_start <= 1'b0;
      window_advance <= 1'b0;
    end else begin
      window_start <= first(valid_at[COEF_STAGE], carrier_at[COEF_STAGE]);
      window_advance <= bearing(valid_at[COEF_STAGE], carrier_at[COEF_STAGE], address_at[COEF_STAGE])
                        && !carrier_at[COEF_STAGE][17];
    end
  end

  tap_window #(
    .TAPS        (TAPS),
    .WIDTH       (48),
    .TAG_WIDTH   (TAG_WIDTH),
    .HEAD_DEPTH  (HEAD_DEPTH)
  ) u_window (
    .clk         (gated_clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (window_start),
    .advance     (window_advance),
    .in_spectrum (spectrum_at[WINDOW_STAGE-1]),
    .head_valid  (head_valid),
    .head_tag    (head_tag),
    .head_data   (head_data),
    .pop_count   (pop_count),
    .window      (window),
    .cut_off     (window_cut)
  );

  // Coefficients
  // The port is only used while the datapath is idle, so it takes the memory
  // without arbitration. Its read data are valid in the cycle of coef_done.
  logic [127:0] sram_rdata;
  logic [TAPS*12-1:0] coefficients;

  coef_sram u_coef_sram (
    .clk   (clk),
    .ce    (coef_req || good(valid_at[COEF_STAGE], carrier_at[COEF_STAGE])),
    .we    (coef_req && coef_write),
    .addr  (coef_req ? coef_addr : address_at[COEF_STAGE]),
    .wdata (coef_wdata),
    .rdata (sram_rdata)
  );

  assign coef_rdata = sram_rdata;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_done <= 1'b0;
    end else begin
      coef_done <= coef_req;
    end
  end

  always_ff @(posedge gated_clk) begin
    coefficients <= sram_rdata[TAPS*12-1:0];
  end

  // Filter
  logic [47:0] filtered;

  window_filter #(
    .TAPS (TAPS)
  ) u_filter (
    .clk          (gated_clk),
    .window       (window),
    .coefficients (coefficients),
    .filtered     (filtered)
  );

  // Inverse rotation and estimate port
  logic clear;
  assign clear = !rst_n || !good(valid_at[OUT_STAGE-1], carrier_at[OUT_STAGE-1]);

  complex_rotator #(
    .CONJUGATE (1'b1)
  ) u_restore_h1 (
    .clk    (gated_clk),
    .in_i   (filtered[47:36]),
    .in_q   (filtered[35:24]),
    .cosine (phasor_at[INVERSE_STAGE][23:12]),
    .sine   (phasor_at[INVERSE_STAGE][11:0]),
    .clear  (clear),
    .out_i  (est_h1_i),
    .out_q  (est_h1_q)
  );

  complex_rotator #(
    .CONJUGATE (1'b1)
  ) u_restore_h2 (
    .clk    (gated_clk),
    .in_i   (filtered[23:12]),
    .in_q   (filtered[11:0]),
    .cosine (phasor_at[INVERSE_STAGE][23:12]),
    .sine   (phasor_at[INVERSE_STAGE][11:0]),
    .clear  (clear),
    .out_i  (est_h2_i),
    .out_q  (est_h2_q)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n || !valid_at[OUT_STAGE-1]) begin
      est_valid <= 1'b0;
      est_sos <= 1'b0;
      est_eos <= 1'b0;
      est_error <= 1'b0;
      est_index <= '0;
    end else begin
      est_valid <= 1'b1;
      {est_sos, est_eos, est_error, est_index} <= carrier_at[OUT_STAGE-1];
    end
  end

endmodule
