// Complex product with a phasor, sat(rnd(., 11)) per part, three cycles from
// input to result. CONJUGATE selects the phasor (C, -S).
module complex_rotator #(
  parameter bit CONJUGATE = 1'b0
) (
  input  logic        clk,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic [11:0] cosine,
  input  logic [11:0] sine,
  input  logic        clear,
  output logic [11:0] out_i,
  output logic [11:0] out_q
);

  // Input registers
  logic signed [11:0] a, b, c, s;

  always_ff @(posedge clk) begin
    a <= in_i;
    b <= in_q;
    c <= cosine;
    s <= sine;
  end

  // Products and sums
  logic signed [23:0] ac, bs, bc, as_;
  logic signed [24:0] real_sum, imag_sum;

  assign ac = a * c;
  assign bs = b * s;
  assign bc = b * c;
  assign as_ = a * s;

  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      real_sum <= 25'(ac) + 25'(bs);
      imag_sum <= 25'(bc) - 25'(as_);
    end else begin
      real_sum <= 25'(ac) - 25'(bs);
      imag_sum <= 25'(bc) + 25'(as_);
    end
  end

  // Rounding and saturation
  function automatic logic [11:0] round_saturate(input logic signed [24:0] value);
    logic signed [24:0] biased;
    logic signed [13:0] rounded;
    biased = value + 25'sd1024 - {24'd0, value[24]};
    rounded = biased[24:11];
    if (rounded > 14'sd2047) return 12'h7ff;
    if (rounded < -14'sd2048) return 12'h800;
    return rounded[11:0];
  endfunction

  always_ff @(posedge clk) begin
    out_i <= clear ? 12'd0 : round_saturate(real_sum);
    out_q <= clear ? 12'd0 : round_saturate(imag_sum);
  end

endmodule
