// Time interpolator: numbers the accepted symbols, keeps the per-phase table of
// symbol counts and the stale flag INV, and decides at each start whether the
// symbol reads the grid fresh. Every good pilot-bearing carrier asks the grid
// engine for one slot. The stored entries come back at edge L + 5, L being the
// edge that samples the carrier here, and are extrapolated with the weight
// worked out meanwhile, ready at edge L + 10. A pilot at q = 0 asks for the
// slot of q = 1 instead of its own, because that extrapolation is its partner.
module time_interpolator
  import haarlem_ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_enable,

  input  logic        loc_valid,
  input  logic        loc_sos,
  input  logic        loc_eos,
  input  logic        loc_error,
  input  logic        loc_bearing,
  input  logic [12:0] loc_q,
  input  logic        loc_pilot,
  input  logic [11:0] loc_z_i,
  input  logic [11:0] loc_z_q,
  input  logic        loc_err_event,
  input  logic        loc_reject,

  input  logic        sym_hdr_ok,
  input  logic [2:0]  sym_fft,
  input  logic        sym_ext,
  input  logic [2:0]  sym_pp,
  input  logic [4:0]  sym_dy,
  input  logic [3:0]  sym_phase,
  input  logic [1:0]  sym_type,
  input  logic        sym_frame_start,
  input  logic        sym_miso,
  input  logic [12:0] sym_p_last,
  input  logic [3:0]  sym_ext_off,

  output logic        grid_start,
  output logic [7:0]  grid_tag,
  output logic        grid_fresh,
  output logic        grid_write,
  output logic [12:0] grid_p_last,
  output logic        grid_abort,
  output logic [7:0]  grid_abort_tag,
  output logic [9:0]  grid_abort_word,
  output logic        grid_abort_complete,

  output logic        lookup_valid,
  output logic        lookup_fresh,
  output logic [7:0]  lookup_tag,
  output logic [9:0]  lookup_word,
  output logic [2:0]  lookup_read_slot,
  output logic [2:0]  lookup_store_slot,
  output logic        lookup_pilot,
  output logic        lookup_last,

  input  logic [23:0] slot_h1_new,
  input  logic [23:0] slot_h1_old,
  input  logic [23:0] slot_h2_new,
  input  logic [23:0] slot_h2_old,
  input  logic [1:0]  slot_new_valid,
  input  logic [1:0]  slot_old_valid,
  input  logic [1:0]  slot_new_provisional,

  output logic        ext_valid,
  output logic        ext_first,
  output logic        ext_pilot,
  output logic        ext_odd,
  output logic        ext_miso,
  output logic        ext_noest,
  output logic        ext_empty,
  output logic [11:0] ext_z_i,
  output logic [11:0] ext_z_q,
  output logic [11:0] ext_h1_i,
  output logic [11:0] ext_h1_q,
  output logic [11:0] ext_h2_i,
  output logic [11:0] ext_h2_q,

  input  logic        grid_busy,
  input  logic        separator_busy,
  output logic        td_busy
);

  // Input register

  logic        in_valid, in_sos, in_eos, in_error, in_bearing, in_pilot;
  logic        in_err_event, in_reject, in_enable;
  logic [12:0] in_q;
  logic [11:0] in_z_i, in_z_q;
  logic        in_hdr_ok, in_ext, in_frame_start, in_miso;
  logic [2:0]  in_fft, in_pp;
  logic [3:0]  in_dy;
  logic [3:0]  in_phase;
  logic [1:0]  in_type;
  logic [12:0] in_p_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      in_sos <= 1'b0;
      in_eos <= 1'b0;
      in_error <= 1'b0;
      in_bearing <= 1'b0;
      in_pilot <= 1'b0;
      in_err_event <= 1'b0;
      in_reject <= 1'b0;
      in_enable <= 1'b0;
    end else begin
      in_valid <= loc_valid;
      in_sos <= loc_sos;
      in_eos <= loc_eos;
      in_error <= loc_error;
      in_bearing <= loc_bearing;
      in_pilot <= loc_pilot;
      in_err_event <= loc_err_event;
      in_reject <= loc_reject;
      in_enable <= cfg_enable;
    end
    in_q <= loc_q;
    in_z_i <= loc_z_i;
    in_z_q <= loc_z_q;
    in_hdr_ok <= sym_hdr_ok;
    in_fft <= sym_fft;
    in_ext <= sym_ext;
    in_pp <= sym_pp;
    in_dy <= sym_dy[3:0];
    in_phase <= sym_phase;
    in_type <= sym_type;
    in_frame_start <= sym_frame_start;
    in_miso <= sym_miso;
    in_p_last <= sym_p_last;
  end

  // Fresh decision
  // An error event in the cycle of a start belongs to the symbol that the
  // start cut short, so it sets INV before the decision.

  logic       stale, enable_last, frame_seen;
  logic [7:0] next_count;
  logic [2:0] grid_fft, grid_pp;
  logic       grid_ext, grid_miso;
  logic [3:0] last_phase;
  logic [3:0] last_count;

  logic       enable_rise, stale_before, is_data, start, data_start;
  logic       config_differs, phase_jump, fresh;
  logic [3:0] dy_mask, expected_phase;
  logic [3:0] count_step;

  assign enable_rise = in_enable && !enable_last;
  assign stale_before = stale || in_err_event || in_reject || enable_rise;
  assign is_data = in_type == TYPE_DATA;
  assign start = in_sos && in_hdr_ok;
  assign data_start = start && is_data;

  assign config_differs = {in_fft, in_ext, in_pp, in_miso} !=
                          {grid_fft, grid_ext, grid_pp, grid_miso};
  assign dy_mask = in_dy - 4'd1;
  assign count_step = next_count[3:0] - last_count;
  assign expected_phase = (last_phase + count_step) & dy_mask;
  assign phase_jump = is_data && !frame_seen && !in_frame_start && in_phase != expected_phase;
  assign fresh = stale_before || config_differs || phase_jump;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= 1'b1;
      enable_last <= 1'b0;
      frame_seen <= 1'b0;
      next_count <= 8'd0;
    end else begin
      enable_last <= in_enable;
      if (data_start) begin
        stale <= 1'b0;
      end else begin
        stale <= stale_before || (in_sos && !in_hdr_ok);
      end
      if (in_sos) begin
        next_count <= next_count + 8'd1;
        frame_seen <= !data_start && (frame_seen || in_frame_start);
      end
    end
  end

  // Per-phase table: counts of the two newest data symbols of each phase

  logic [7:0] count_new [16];
  logic [7:0] count_old [16];

  always_ff @(posedge clk) begin
    if (data_start) begin
      grid_fft <= in_fft;
      grid_ext <= in_ext;
      grid_pp <= in_pp;
      grid_miso <= in_miso;
      last_phase <= in_phase;
      last_count <= next_count[3:0];
      count_old[in_phase] <= count_new[in_phase];
      count_new[in_phase] <= next_count;
    end
  end

  // Open symbol
  // The carrier fields are taken in the same edge as the start, so that the
  // carriers need no choice between the start and the symbol before.

  logic [7:0]  symbol_count, carrier_count;
  logic        symbol_fresh, carrier_miso;
  logic [3:0]  carrier_mask, carrier_ext_off;
  logic [12:0] carrier_p_last;

  always_ff @(posedge clk) begin
    if (in_sos) begin
      symbol_count <= next_count;
      symbol_fresh <= fresh;
    end
    if (loc_sos) begin
      carrier_count <= next_count + 8'(in_sos);
      carrier_mask <= sym_dy[3:0] - 4'd1;
      carrier_ext_off <= sym_ext_off;
      carrier_miso <= sym_miso;
      carrier_p_last <= sym_p_last;
    end
  end

  // Grid commands
  // A symbol whose first carrier is in error reads nothing, since word 0 is
  // already past its error.

  logic       grid_go, grid_live, abort_now;
  logic [9:0] last_word;
  logic       last_complete;

  assign grid_go = start && !in_error;
  assign abort_now = in_err_event && grid_live;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grid_live <= 1'b0;
      grid_start <= 1'b0;
      grid_abort <= 1'b0;
    end else begin
      if (in_sos) begin
        grid_live <= grid_go;
      end else if (in_err_event || (in_valid && in_eos)) begin
        grid_live <= 1'b0;
      end
      grid_start <= grid_go;
      grid_abort <= abort_now;
    end
    grid_tag <= next_count;
    grid_fresh <= fresh;
    grid_write <= is_data;
    grid_p_last <= in_p_last;
    grid_abort_tag <= symbol_count;
    grid_abort_word <= last_word;
    grid_abort_complete <= last_complete;
  end

  // Carrier tokens

  logic [3:0]  read_q, row;
  logic        token_fresh, token_last;
  logic [2:0]  slot, next_slot;
  logic [9:0]  word, next_word;
  logic        swap_partner;

  assign token_fresh = in_sos ? fresh : symbol_fresh;
  assign slot = in_sos ? 3'd0 : next_slot;
  assign word = in_sos ? 10'd0 : next_word;

  assign swap_partner = in_sos && in_pilot;
  assign read_q = swap_partner ? 4'd1 : in_q[3:0];
  assign row = (read_q - carrier_ext_off) & carrier_mask;
  assign token_last = slot == 3'd4 || in_q == carrier_p_last;

  always_ff @(posedge clk) begin
    if (in_bearing) begin
      next_slot <= (slot == 3'd4) ? 3'd0 : slot + 3'd1;
      next_word <= word + 10'(slot == 3'd4);
      last_word <= word;
      last_complete <= token_last;
    end
  end

  // Carrier pipeline, stage s holds the carrier sampled here at edge L

  localparam int DEPTH = 10;

  logic [DEPTH:1] pipe_valid, pipe_first, pipe_pilot, pipe_odd, pipe_miso;
  logic [11:0]    pipe_z_i [DEPTH:1];
  logic [11:0]    pipe_z_q [DEPTH:1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= '0;
    end else begin
      pipe_valid <= {pipe_valid[DEPTH-1:1], in_bearing};
    end
    pipe_first <= {pipe_first[DEPTH-1:1], in_sos};
    pipe_pilot <= {pipe_pilot[DEPTH-1:1], in_pilot};
    pipe_odd <= {pipe_odd[DEPTH-1:1], in_q[0]};
    pipe_miso <= {pipe_miso[DEPTH-1:1], carrier_miso};
    pipe_z_i[1] <= in_z_i;
    pipe_z_q[1] <= in_z_q;
    for (int s = 2; s <= DEPTH; s++) begin
      pipe_z_i[s] <= pipe_z_i[s-1];
      pipe_z_q[s] <= pipe_z_q[s-1];
    end
  end

  logic [7:0] tag_1, tag_2;
  logic [9:0] word_1, word_2;
  logic [2:0] read_slot_1, read_slot_2, store_slot_1, store_slot_2;
  logic       last_1, last_2, fresh_1, fresh_2;

  always_ff @(posedge clk) begin
    tag_1 <= carrier_count;
    word_1 <= word;
    read_slot_1 <= swap_partner ? 3'd1 : slot;
    store_slot_1 <= slot;
    last_1 <= token_last;
    fresh_1 <= token_fresh;
    tag_2 <= tag_1;
    word_2 <= word_1;
    read_slot_2 <= read_slot_1;
    store_slot_2 <= store_slot_1;
    last_2 <= last_1;
    fresh_2 <= fresh_1;
  end

  // Weight W = min(a1 R(d), 4096), five stages to edge L + 5

  function automatic logic [12:0] reciprocal(input logic [4:0] d);
    case (d)
      5'd1:    return 13'd4096;
      5'd2:    return 13'd2048;
      5'd3:    return 13'd1365;
      5'd4:    return 13'd1024;
      5'd5:    return 13'd819;
      5'd6:    return 13'd683;
      5'd7:    return 13'd585;
      5'd8:    return 13'd512;
      5'd9:    return 13'd455;
      5'd10:   return 13'd410;
      5'd11:   return 13'd372;
      5'd12:   return 13'd341;
      5'd13:   return 13'd315;
      5'd14:   return 13'd293;
      5'd15:   return 13'd273;
      5'd16:   return 13'd256;
      5'd17:   return 13'd241;
      5'd18:   return 13'd228;
      5'd19:   return 13'd216;
      5'd20:   return 13'd205;
      5'd21:   return 13'd195;
      5'd22:   return 13'd186;
      5'd23:   return 13'd178;
      5'd24:   return 13'd171;
      5'd25:   return 13'd164;
      5'd26:   return 13'd158;
      5'd27:   return 13'd152;
      5'd28:   return 13'd146;
      5'd29:   return 13'd141;
      5'd30:   return 13'd137;
      5'd31:   return 13'd132;
      default: return 13'd0;
    endcase
  endfunction

  logic [7:0]  count_1, row_new_1, row_old_1;
  logic [7:0]  age_2, spacing_2;
  logic [4:0]  age_3;
  logic [12:0] reciprocal_3;
  logic [17:0] weight_full_4;
  logic [12:0] weight_5;
  logic        weight_ok_3, weight_ok_4, weight_ok_5;

  always_ff @(posedge clk) begin
    count_1 <= carrier_count;
    row_new_1 <= count_new[row];
    row_old_1 <= count_old[row];

    age_2 <= count_1 - row_new_1;
    spacing_2 <= row_new_1 - row_old_1;

    age_3 <= age_2[4:0];
    reciprocal_3 <= reciprocal(spacing_2[4:0]);
    weight_ok_3 <= (age_2 <= 8'd31) && (spacing_2 != 8'd0) && (spacing_2 <= 8'd31);

    weight_full_4 <= 18'(age_3) * 18'(reciprocal_3);
    weight_ok_4 <= weight_ok_3;

    weight_5 <= (weight_full_4 > 18'd4096) ? 13'd4096 : weight_full_4[12:0];
    weight_ok_5 <= weight_ok_4;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= pipe_valid[2];
    end
    lookup_fresh <= fresh_2;
    lookup_tag <= tag_2;
    lookup_word <= word_2;
    lookup_read_slot <= read_slot_2;
    lookup_store_slot <= store_slot_2;
    lookup_pilot <= pipe_pilot[2];
    lookup_last <= last_2;
  end

  // Extrapolation, four lanes (h1 I, h1 Q, h2 I, h2 Q)

  logic [11:0] stored_new [4];
  logic [11:0] stored_old [4];

  assign stored_new[0] = slot_h1_new[23:12];
  assign stored_new[1] = slot_h1_new[11:0];
  assign stored_new[2] = slot_h2_new[23:12];
  assign stored_new[3] = slot_h2_new[11:0];
  assign stored_old[0] = slot_h1_old[23:12];
  assign stored_old[1] = slot_h1_old[11:0];
  assign stored_old[2] = slot_h2_old[23:12];
  assign stored_old[3] = slot_h2_old[11:0];

  // Multiplier inputs
  // A provisional E_new is passed on as the value, for a pilot that takes
  // this carrier as its partner, but counts as no estimate for the filter.
  logic signed [12:0] difference_6 [4];
  logic [11:0]        new_6 [4];
  logic [12:0]        weight_6;
  logic [1:0]         has_new_6, usable_6, both_valid_6;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      difference_6[lane] <= $signed({stored_new[lane][11], stored_new[lane]}) -
                            $signed({stored_old[lane][11], stored_old[lane]});
      new_6[lane] <= stored_new[lane];
    end
    weight_6 <= weight_5;
    has_new_6 <= slot_new_valid;
    usable_6 <= slot_new_valid & ~slot_new_provisional;
    both_valid_6 <= slot_new_valid & ~slot_new_provisional & slot_old_valid & {2{weight_ok_5}};
  end

  // The product is taken in three slices of the weight and summed over the
  // next two cycles. The rounding of rnd(x, 12) goes in with the first sum:
  // the product has the sign of the difference, so the bias (2047 if
  // negative, else 2048) is known early.
  logic signed [17:0] slice_low_7 [4];
  logic signed [16:0] slice_middle_7 [4];
  logic signed [16:0] slice_high_7 [4];
  logic               negative_7 [4];
  logic [11:0]        new_7 [4];
  logic [1:0]         has_new_7, usable_7, both_valid_7;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      slice_low_7[lane] <= 18'(difference_6[lane]) * $signed({1'b0, weight_6[4:0]});
      slice_middle_7[lane] <= 17'(difference_6[lane]) * $signed({1'b0, weight_6[8:5]});
      slice_high_7[lane] <= 17'(difference_6[lane]) * $signed({1'b0, weight_6[12:9]});
      negative_7[lane] <= difference_6[lane][12];
      new_7[lane] <= new_6[lane];
    end
    has_new_7 <= has_new_6;
    usable_7 <= usable_6;
    both_valid_7 <= both_valid_6;
  end

  logic signed [22:0] partial_8 [4];
  logic signed [16:0] slice_high_8 [4];
  logic [11:0]        new_8 [4];
  logic [1:0]         has_new_8, usable_8, both_valid_8;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      partial_8[lane] <= 23'(slice_low_7[lane]) + (23'(slice_middle_7[lane]) <<< 5) +
                         $signed({11'd0, !negative_7[lane], {11{negative_7[lane]}}});
      slice_high_8[lane] <= slice_high_7[lane];
      new_8[lane] <= new_7[lane];
    end
    has_new_8 <= has_new_7;
    usable_8 <= usable_7;
    both_valid_8 <= both_valid_7;
  end

  // Multiplier outputs, with the rounding bias
  logic signed [25:0] biased_9 [4];
  logic [11:0]        new_9 [4];
  logic [1:0]         has_new_9, usable_9, both_valid_9;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      biased_9[lane] <= 26'(partial_8[lane]) + (26'(slice_high_8[lane]) <<< 9);
      new_9[lane] <= new_8[lane];
    end
    has_new_9 <= has_new_8;
    usable_9 <= usable_8;
    both_valid_9 <= both_valid_8;
  end

  function automatic logic [11:0] saturate(input logic signed [14:0] value);
    if (value > 15'sd2047) return 12'h7ff;
    if (value < -15'sd2048) return 12'h800;
    return value[11:0];
  endfunction

  logic [11:0] extrapolated [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      if (both_valid_9[lane / 2]) begin
        extrapolated[lane] = saturate(15'($signed(new_9[lane])) +
                                      15'($signed(biased_9[lane][25:12])));
      end else if (has_new_9[lane / 2]) begin
        extrapolated[lane] = new_9[lane];
      end else begin
        extrapolated[lane] = 12'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    ext_h1_i <= extrapolated[0];
    ext_h1_q <= extrapolated[1];
    ext_h2_i <= extrapolated[2];
    ext_h2_q <= extrapolated[3];
    ext_noest <= usable_9 != 2'b11;
    ext_empty <= has_new_9 != 2'b11;
  end

  assign ext_valid = pipe_valid[DEPTH];
  assign ext_first = pipe_first[DEPTH];
  assign ext_pilot = pipe_pilot[DEPTH];
  assign ext_odd = pipe_odd[DEPTH];
  assign ext_miso = pipe_miso[DEPTH];
  assign ext_z_i = pipe_z_i[DEPTH];
  assign ext_z_q = pipe_z_q[DEPTH];

  // Busy one cycle late at the end, and early enough at the start because the
  // carriers on loc_* count already
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      td_busy <= 1'b0;
    end else begin
      td_busy <= loc_valid || loc_err_event || in_valid || in_err_event || |pipe_valid ||
                 lookup_valid || grid_start || grid_abort || grid_busy || separator_busy;
    end
  end

endmodule
