// Pilot locator: takes our carriers off the bus, frames them into accepted
// symbols with their errors, numbers the pilot-bearing carriers and strips the
// BPSK modulation of the scattered pilots. The carrier bus is registered at
// edge n, the checks that need only the carrier and its predecessor run in the
// first cycle, the framing state machine in the second, and the counters, the
// reference sequence and the stripping in the third, so every output belongs to
// the carrier of edge n in the cycle after edge n + 3.
module pilot_locator
  import haarlem_ce_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic [11:0] cbus_in_i,
  input  logic [11:0] cbus_in_q,
  input  logic [14:0] cbus_in_index,
  input  logic [2:0]  cbus_in_channel,
  input  logic        cbus_in_valid,
  input  logic        cbus_in_sos,
  input  logic        cbus_in_eos,
  input  logic [18:0] cbus_in_header,

  input  logic        cfg_enable,
  input  logic [2:0]  cfg_channel,
  input  logic [15:0] cfg_shift,

  output logic        loc_valid,
  output logic        loc_sos,
  output logic        loc_eos,
  output logic        loc_error,
  output logic [14:0] loc_index,
  output logic        loc_bearing,
  output logic [12:0] loc_q,
  output logic        loc_pilot,
  output logic [11:0] loc_z_i,
  output logic [11:0] loc_z_q,

  output logic        sym_hdr_ok,
  output logic [2:0]  sym_fft,
  output logic        sym_ext,
  output logic [2:0]  sym_pp,
  output logic [4:0]  sym_dx,
  output logic [4:0]  sym_dy,
  output logic [3:0]  sym_phase,
  output logic [1:0]  sym_type,
  output logic        sym_frame_start,
  output logic        sym_miso,
  output logic [2:0]  sym_set,
  output logic [12:0] sym_p_last,
  output logic [3:0]  sym_ext_off,
  output logic [15:0] sym_shift,

  output logic        loc_err_event,
  output logic        loc_reject,
  output logic        loc_open
);

  // Header decoding

  function automatic logic [4:0] dx_of(input logic [2:0] pattern);
    case (pattern)
      3'd0:               return 5'd3;
      3'd1, 3'd2, 3'd7:   return 5'd6;
      3'd3, 3'd4:         return 5'd12;
      default:            return 5'd24;
    endcase
  endfunction

  function automatic logic [4:0] dy_of(input logic [2:0] pattern);
    case (pattern)
      3'd1, 3'd3, 3'd5:   return 5'd2;
      3'd7:               return 5'd16;
      default:            return 5'd4;
    endcase
  endfunction

  function automatic logic [14:0] kmax_of(input logic [2:0] fft, input logic ext);
    case (fft)
      3'd0:    return 15'd852;
      3'd1:    return 15'd1704;
      3'd2:    return 15'd3408;
      3'd3:    return ext ? 15'd6912 : 15'd6816;
      3'd4:    return ext ? 15'd13920 : 15'd13632;
      default: return ext ? 15'd27840 : 15'd27264;
    endcase
  endfunction

  // floor(Kmax / Dx), listed because a divider would cost more than the table
  function automatic logic [13:0] p_last_of(input logic [2:0] fft, input logic ext,
                                            input logic [4:0] dx);
    logic [13:0] by3, by6, by12, by24;
    case ({fft, ext})
      4'b000_0: {by3, by6, by12, by24} = {14'd284,  14'd142,  14'd71,   14'd35};
      4'b001_0: {by3, by6, by12, by24} = {14'd568,  14'd284,  14'd142,  14'd71};
      4'b010_0: {by3, by6, by12, by24} = {14'd1136, 14'd568,  14'd284,  14'd142};
      4'b011_0: {by3, by6, by12, by24} = {14'd2272, 14'd1136, 14'd568,  14'd284};
      4'b011_1: {by3, by6, by12, by24} = {14'd2304, 14'd1152, 14'd576,  14'd288};
      4'b100_0: {by3, by6, by12, by24} = {14'd4544, 14'd2272, 14'd1136, 14'd568};
      4'b100_1: {by3, by6, by12, by24} = {14'd4640, 14'd2320, 14'd1160, 14'd580};
      4'b101_0: {by3, by6, by12, by24} = {14'd9088, 14'd4544, 14'd2272, 14'd1136};
      4'b101_1: {by3, by6, by12, by24} = {14'd9280, 14'd4640, 14'd2320, 14'd1160};
      default:  {by3, by6, by12, by24} = '0;
    endcase
    case (dx)
      5'd3:    return by3;
      5'd6:    return by6;
      5'd12:   return by12;
      default: return by24;
    endcase
  endfunction

  // K_ext / Dx, before the reduction modulo Dy
  function automatic logic [6:0] ext_quotient_of(input logic [2:0] fft, input logic ext,
                                                 input logic [4:0] dx);
    logic [6:0] by3;
    if (!ext) begin
      return '0;
    end
    case (fft)
      3'd3:    by3 = 7'd16;
      3'd4:    by3 = 7'd48;
      default: by3 = 7'd96;
    endcase
    case (dx)
      5'd3:    return by3;
      5'd6:    return by3 >> 1;
      5'd12:   return by3 >> 2;
      default: return by3 >> 3;
    endcase
  endfunction

  function automatic logic header_valid(input logic [18:0] header);
    logic [2:0] fft;
    logic       ext;
    fft = header[HDR_FFT_LSB +: 3];
    ext = header[HDR_EXT];
    if (fft > 3'd5) return 1'b0;
    if (ext && fft < 3'd3) return 1'b0;
    if (header[HDR_TYPE_LSB +: 2] == 2'd3) return 1'b0;
    if ({1'b0, header[HDR_PHASE_LSB +: 4]} >= dy_of(header[HDR_PP_LSB +: 3])) return 1'b0;
    return p_last_of(fft, ext, dx_of(header[HDR_PP_LSB +: 3])) < 14'(MAX_BEARING);
  endfunction

  // Stage 1: bus register

  logic        s1_valid, s1_sos, s1_eos;
  logic [2:0]  s1_channel;
  logic [14:0] s1_index;
  logic [18:0] s1_header;
  logic [11:0] s1_i, s1_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= cbus_in_valid;
    end
    s1_sos <= cbus_in_sos;
    s1_eos <= cbus_in_eos;
    s1_channel <= cbus_in_channel;
    s1_index <= cbus_in_index;
    s1_header <= cbus_in_header;
    s1_i <= cbus_in_i;
    s1_q <= cbus_in_q;
  end

  // Carrier checks
  // Inside an accepted symbol every cycle holds the next carrier, so comparing
  // with the bus cycle before is the same as comparing with the symbol's last
  // carrier, and a carrier whose header matches its predecessor's can be
  // checked against the Kmax of its own header.

  logic [14:0] s1_kmax;
  logic        s1_first_ok, s1_seq_ok, s1_late_bad;
  logic [14:0] s2_index_next;
  logic [18:0] s2_header;

  assign s1_kmax = kmax_of(s1_header[HDR_FFT_LSB +: 3], s1_header[HDR_EXT]);
  assign s1_first_ok = header_valid(s1_header) && s1_index == '0 && !s1_eos;
  assign s1_seq_ok = s1_index == s2_index_next && s1_header == s2_header;
  assign s1_late_bad = s1_index > s1_kmax || (s1_eos && s1_index != s1_kmax);

  // Stage 2: framing

  logic        s2_valid, s2_sos, s2_eos;
  logic [2:0]  s2_channel;
  logic [14:0] s2_index;
  logic [11:0] s2_i, s2_q;
  logic        s2_hdr_ok, s2_first_ok, s2_carrier_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_sos <= s1_sos;
    s2_eos <= s1_eos;
    s2_channel <= s1_channel;
    s2_index <= s1_index;
    s2_index_next <= s1_index + 15'd1;
    s2_header <= s1_header;
    s2_i <= s1_i;
    s2_q <= s1_q;
    s2_hdr_ok <= header_valid(s1_header) && s1_index == '0;
    s2_first_ok <= s1_first_ok;
    s2_carrier_bad <= !s1_seq_ok || s1_late_bad;
  end

  logic       open, open_errored, event_pending;
  logic [2:0] open_channel;
  logic       match_open, match_config;
  logic       truncate, gap, carrier_in_symbol, start, accept, reject;
  logic       old_event, new_event;

  assign match_open = s2_valid && s2_channel == open_channel;
  assign match_config = s2_valid && s2_channel == cfg_channel;

  assign truncate = open && match_open && s2_sos;
  assign gap = open && !match_open;
  assign carrier_in_symbol = open && match_open && !s2_sos;

  // A start on the configured channel while a symbol of another channel is
  // open is only a gap of the open symbol. It is neither taken nor rejected.
  assign start = match_config && s2_sos && (!open || match_open);
  assign accept = start && cfg_enable;
  assign reject = start && !cfg_enable;

  assign old_event = open && !open_errored &&
                     (gap || truncate || (carrier_in_symbol && s2_carrier_bad));
  assign new_event = accept && !s2_first_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_errored <= 1'b0;
      open_channel <= '0;
      event_pending <= 1'b0;
    end else begin
      if (accept) begin
        open <= !s2_eos;
        open_errored <= !s2_first_ok;
        open_channel <= cfg_channel;
      end else if (truncate) begin
        open <= 1'b0;
      end else if (carrier_in_symbol) begin
        open <= !s2_eos;
        open_errored <= open_errored || s2_carrier_bad;
      end else if (gap) begin
        open_errored <= 1'b1;
      end

      // A first-carrier error leaves one cycle after its start, so that it
      // never shares a cycle with an error of the symbol it cut short and
      // always comes after its own start.
      event_pending <= new_event;
    end
  end

  // Per-symbol decoding, alongside the framing

  logic [4:0]  s2_dx, s2_dy;
  logic [6:0]  s2_ext_quotient;
  logic [3:0]  s2_ext_off, s2_pilot_slot;
  logic [13:0] s2_p_last;

  assign s2_dx = dx_of(s2_header[HDR_PP_LSB +: 3]);
  assign s2_dy = dy_of(s2_header[HDR_PP_LSB +: 3]);
  assign s2_p_last = p_last_of(s2_header[HDR_FFT_LSB +: 3], s2_header[HDR_EXT], s2_dx);
  assign s2_ext_quotient = ext_quotient_of(s2_header[HDR_FFT_LSB +: 3], s2_header[HDR_EXT], s2_dx);
  assign s2_ext_off = s2_ext_quotient[3:0] & (s2_dy[3:0] - 4'd1);
  assign s2_pilot_slot = (s2_header[HDR_PHASE_LSB +: 4] + s2_ext_off) & (s2_dy[3:0] - 4'd1);

  // Stage 3: counting and stripping

  logic        s3_valid, s3_sos, s3_eos, s3_error, s3_event, s3_reject;
  logic [14:0] s3_index;
  logic [18:0] s3_header;
  logic [11:0] s3_i, s3_q;
  logic        s3_hdr_ok;
  logic [4:0]  s3_dx, s3_dy;
  logic [12:0] s3_p_last;
  logic [3:0]  s3_ext_off, s3_pilot_slot, s3_mask;
  logic [15:0] s3_shift;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s3_sos <= 1'b0;
      s3_event <= 1'b0;
      s3_reject <= 1'b0;
    end else begin
      s3_valid <= accept || carrier_in_symbol;
      s3_sos <= accept;
      s3_event <= old_event || event_pending;
      s3_reject <= reject;
    end
    s3_eos <= s2_eos;
    s3_error <= accept ? !s2_first_ok : (open_errored || s2_carrier_bad);
    s3_index <= s2_index;
    s3_header <= s2_header;
    s3_i <= s2_i;
    s3_q <= s2_q;
    s3_hdr_ok <= s2_hdr_ok;
    s3_dx <= s2_dx;
    s3_dy <= s2_dy;
    s3_p_last <= s2_p_last[12:0];
    s3_ext_off <= s2_ext_off;
    s3_pilot_slot <= s2_pilot_slot;
    s3_mask <= s2_dy[3:0] - 4'd1;
    s3_shift <= cfg_shift;
  end

  // Carrier count within the symbol gives k mod Dx and k / Dx.
  // The end of each group of Dx carriers is flagged one carrier ahead, to
  // keep the compare off the path through the count.
  logic [4:0]  phase_count, phase_now, phase_next;
  logic [12:0] bearing_count, bearing_now;
  logic [10:0] prbs, prbs_now;
  logic        reference_bit, at_last_phase, last_phase;

  assign phase_now = s3_sos ? 5'd0 : phase_count;
  assign bearing_now = s3_sos ? 13'd0 : bearing_count;
  assign prbs_now = s3_sos ? 11'h7ff : prbs;
  assign last_phase = !s3_sos && at_last_phase;
  assign phase_next = last_phase ? 5'd0 : phase_now + 5'd1;

  always_ff @(posedge clk) begin
    if (s3_valid) begin
      phase_count <= phase_next;
      at_last_phase <= phase_next == s3_dx - 5'd1;
      bearing_count <= bearing_now + {12'd0, last_phase};
      prbs <= {prbs_now[9:0], prbs_now[10] ^ prbs_now[8]};
    end
  end

  assign reference_bit = prbs_now[10] ^ s3_header[HDR_REF];

  function automatic logic [11:0] negate_sat(input logic [11:0] value);
    return (value == 12'h800) ? 12'h7ff : -value;
  endfunction

  logic s3_bearing, s3_pilot;

  assign s3_bearing = s3_valid && !s3_error && phase_now == 5'd0;
  assign s3_pilot = s3_bearing && s3_header[HDR_TYPE_LSB +: 2] == TYPE_DATA &&
                    (bearing_now[3:0] & s3_mask) == s3_pilot_slot;

  // Stage 4: outputs

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loc_valid <= 1'b0;
      loc_sos <= 1'b0;
      loc_eos <= 1'b0;
      loc_error <= 1'b0;
      loc_bearing <= 1'b0;
      loc_pilot <= 1'b0;
      loc_err_event <= 1'b0;
      loc_reject <= 1'b0;
      loc_open <= 1'b0;
    end else begin
      loc_valid <= s3_valid;
      loc_sos <= s3_sos;
      loc_eos <= s3_valid && s3_eos;
      loc_error <= s3_valid && s3_error;
      loc_bearing <= s3_bearing;
      loc_pilot <= s3_pilot;
      loc_err_event <= s3_event;
      loc_reject <= s3_reject;
      loc_open <= open || s3_valid || loc_valid;
    end
    loc_index <= s3_index;
    loc_q <= bearing_now;
    loc_z_i <= reference_bit ? negate_sat(s3_i) : s3_i;
    loc_z_q <= reference_bit ? negate_sat(s3_q) : s3_q;

    sym_hdr_ok <= s3_hdr_ok;
    sym_fft <= s3_header[HDR_FFT_LSB +: 3];
    sym_ext <= s3_header[HDR_EXT];
    sym_pp <= s3_header[HDR_PP_LSB +: 3];
    sym_dx <= s3_dx;
    sym_dy <= s3_dy;
    sym_phase <= s3_header[HDR_PHASE_LSB +: 4];
    sym_type <= s3_header[HDR_TYPE_LSB +: 2];
    sym_frame_start <= s3_header[HDR_FRAME_START];
    sym_miso <= s3_header[HDR_MISO];
    sym_set <= s3_header[HDR_SET_LSB +: 3];
    sym_p_last <= s3_p_last;
    sym_ext_off <= s3_ext_off;
    sym_shift <= s3_shift;
  end

endmodule
