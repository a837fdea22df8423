// Real FIR over the tap window for the four lanes (two transmitters, two
// parts). Pairs of taps are summed in the cycle after the window, the pairs in
// the next, and sat(rnd(., 11)) follows without a register because the inverse
// rotation registers its inputs.
module window_filter #(
  parameter int TAPS = 8
) (
  input  logic               clk,
  input  logic [TAPS*48-1:0] window,
  input  logic [TAPS*12-1:0] coefficients,
  output logic [47:0]        filtered
);

  localparam int LANES = 4;
  localparam int PAIRS = (TAPS + 1) / 2;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic signed [23:0] product [PAIRS * 2];
    logic signed [24:0] pair [PAIRS];
    logic signed [27:0] total;

    for (genvar j = 0; j < PAIRS * 2; j++) begin : g_tap
      if (j < TAPS) begin : g_used
        logic signed [11:0] value, coefficient;
        assign value = window[j*48 + (3 - lane)*12 +: 12];
        assign coefficient = coefficients[j*12 +: 12];
        assign product[j] = value * coefficient;
      end else begin : g_unused
        assign product[j] = '0;
      end
    end

    // Pair sums
    always_ff @(posedge clk) begin
      for (int m = 0; m < PAIRS; m++) begin
        pair[m] <= 25'(product[2*m]) + 25'(product[2*m + 1]);
      end
    end

    // Total
    always_ff @(posedge clk) begin
      logic signed [27:0] sum;
      sum = '0;
      for (int m = 0; m < PAIRS; m++) sum = sum + 28'(pair[m]);
      total <= sum;
    end

    // Rounding and saturation
    logic signed [27:0] biased;
    logic signed [16:0] rounded;

    assign biased = total + 28'sd1024 - {27'd0, total[27]};
    assign rounded = biased[27:11];
    assign filtered[(3 - lane)*12 +: 12] =
      rounded > 17'sd2047 ? 12'h7ff : rounded < -17'sd2048 ? 12'h800 : rounded[11:0];
  end

endmodule
