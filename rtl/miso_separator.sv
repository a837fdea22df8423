// MISO separator: splits each scattered pilot into one estimate per
// transmitter, using the extrapolation of its neighbour q - 1 (of q = 1 for the
// first carrier) to rebuild the neighbour's pilot. It also closes the TI
// stream, so extrapolated carriers pass through it unchanged. A pilot whose
// neighbour has no stored E_new gets a provisional estimate, which goes to the
// grid on pilot_* but reaches the filter as 0, like a carrier without estimate.
module miso_separator (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        ext_valid,
  input  logic        ext_first,
  input  logic        ext_pilot,
  input  logic        ext_odd,
  input  logic        ext_miso,
  input  logic        ext_noest,
  input  logic        ext_empty,
  input  logic [11:0] ext_z_i,
  input  logic [11:0] ext_z_q,
  input  logic [11:0] ext_h1_i,
  input  logic [11:0] ext_h1_q,
  input  logic [11:0] ext_h2_i,
  input  logic [11:0] ext_h2_q,

  output logic        ti_valid,
  output logic        ti_first,
  output logic [11:0] ti_h1_i,
  output logic [11:0] ti_h1_q,
  output logic [11:0] ti_h2_i,
  output logic [11:0] ti_h2_q,
  output logic [11:0] pilot_h1_i,
  output logic [11:0] pilot_h1_q,
  output logic [11:0] pilot_h2_i,
  output logic [11:0] pilot_h2_q,
  output logic        pilot_provisional,
  output logic        td_noest,
  output logic        separator_busy
);

  // Partner
  // The carrier before a pilot is never a pilot itself, so its extrapolation
  // is kept from the entry before. At q = 0 the entry carries that of q = 1.

  logic [11:0] previous_h1_i, previous_h1_q, previous_h2_i, previous_h2_q;
  logic        previous_empty;

  always_ff @(posedge clk) begin
    if (ext_valid) begin
      previous_h1_i <= ext_h1_i;
      previous_h1_q <= ext_h1_q;
      previous_h2_i <= ext_h2_i;
      previous_h2_q <= ext_h2_q;
      previous_empty <= ext_empty;
    end
  end

  logic signed [11:0] partner_h1_i, partner_h1_q, partner_h2_i, partner_h2_q;

  assign partner_h1_i = ext_first ? ext_h1_i : previous_h1_i;
  assign partner_h1_q = ext_first ? ext_h1_q : previous_h1_q;
  assign partner_h2_i = ext_first ? ext_h2_i : previous_h2_i;
  assign partner_h2_q = ext_first ? ext_h2_q : previous_h2_q;

  logic partner_empty;

  assign partner_empty = ext_first ? ext_empty : previous_empty;

  // Stage 1: z + z' and s (z - z'), with z' = h1' - s h2' and s = -1 on odd q
  // A carrier without estimate, or a pilot whose estimate is provisional,
  // gives 0 to the filter and raises NOEST.

  logic               first_1, pilot_1, miso_1, noest_1, provisional_1, valid_1;
  logic [11:0]        z_i_1, z_q_1;
  logic signed [14:0] sum_i_1, sum_q_1, difference_i_1, difference_q_1;
  logic [11:0]        h1_i_1, h1_q_1, h2_i_1, h2_q_1;

  logic signed [14:0] z_i, z_q, h1_i, h1_q, h2_i, h2_q;

  assign z_i = 15'($signed(ext_z_i));
  assign z_q = 15'($signed(ext_z_q));
  assign h1_i = 15'(partner_h1_i);
  assign h1_q = 15'(partner_h1_q);
  assign h2_i = 15'(partner_h2_i);
  assign h2_q = 15'(partner_h2_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= ext_valid;
    end
    first_1 <= ext_first;
    pilot_1 <= ext_pilot;
    miso_1 <= ext_miso;
    noest_1 <= ext_pilot ? ext_miso && partner_empty : ext_noest;
    provisional_1 <= ext_miso && partner_empty;
    z_i_1 <= ext_z_i;
    z_q_1 <= ext_z_q;
    if (ext_odd) begin
      sum_i_1 <= z_i + h1_i + h2_i;
      sum_q_1 <= z_q + h1_q + h2_q;
      difference_i_1 <= h1_i + h2_i - z_i;
      difference_q_1 <= h1_q + h2_q - z_q;
    end else begin
      sum_i_1 <= z_i + h1_i - h2_i;
      sum_q_1 <= z_q + h1_q - h2_q;
      difference_i_1 <= z_i - h1_i + h2_i;
      difference_q_1 <= z_q - h1_q + h2_q;
    end
    h1_i_1 <= ext_h1_i;
    h1_q_1 <= ext_h1_q;
    h2_i_1 <= ext_h2_i;
    h2_q_1 <= ext_h2_q;
  end

  // Stage 2: H1 = sat(rnd(z + z', 1)), H2 = sat(rnd(s (z - z'), 1))

  function automatic logic [11:0] halve(input logic signed [14:0] value);
    logic signed [14:0] rounded;
    rounded = (value >>> 1) + $signed({14'd0, value[0] && !value[14]});
    if (rounded > 15'sd2047) return 12'h7ff;
    if (rounded < -15'sd2048) return 12'h800;
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ti_valid <= 1'b0;
      td_noest <= 1'b0;
    end else begin
      ti_valid <= valid_1;
      td_noest <= valid_1 && noest_1;
    end
    ti_first <= first_1;
    if (noest_1) begin
      ti_h1_i <= 12'd0;
      ti_h1_q <= 12'd0;
      ti_h2_i <= 12'd0;
      ti_h2_q <= 12'd0;
    end else if (pilot_1 && miso_1) begin
      ti_h1_i <= halve(sum_i_1);
      ti_h1_q <= halve(sum_q_1);
      ti_h2_i <= halve(difference_i_1);
      ti_h2_q <= halve(difference_q_1);
    end else if (pilot_1) begin
      ti_h1_i <= z_i_1;
      ti_h1_q <= z_q_1;
      ti_h2_i <= 12'd0;
      ti_h2_q <= 12'd0;
    end else begin
      ti_h1_i <= h1_i_1;
      ti_h1_q <= h1_q_1;
      ti_h2_i <= h2_i_1;
      ti_h2_q <= h2_q_1;
    end
  end

  // New estimate for the grid, kept even when provisional

  always_ff @(posedge clk) begin
    pilot_provisional <= provisional_1;
    if (miso_1) begin
      pilot_h1_i <= halve(sum_i_1);
      pilot_h1_q <= halve(sum_q_1);
      pilot_h2_i <= halve(difference_i_1);
      pilot_h2_q <= halve(difference_q_1);
    end else begin
      pilot_h1_i <= z_i_1;
      pilot_h1_q <= z_q_1;
      pilot_h2_i <= 12'd0;
      pilot_h2_q <= 12'd0;
    end
  end

  assign separator_busy = valid_1 || ti_valid;

endmodule
