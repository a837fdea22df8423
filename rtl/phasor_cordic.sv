// Phasor of a phase word by CORDIC: one iteration per cycle, 16 cycles from the
// phase register to the (C, S) register. The quadrant is applied after the
// rounding, which gives the same result because rnd is odd-symmetric.
module phasor_cordic (
  input  logic        clk,
  input  logic [15:0] phase,
  output logic [11:0] cosine,
  output logic [11:0] sine
);

  localparam int ITERATIONS = 14;
  localparam logic signed [15:0] START = 16'sd9944;
  localparam logic signed [13:0] ANGLE [1:ITERATIONS-1] = '{
    14'sd4836, 14'sd2555, 14'sd1297, 14'sd651, 14'sd326, 14'sd163,
    14'sd81, 14'sd41, 14'sd20, 14'sd10, 14'sd5, 14'sd3, 14'sd1
  };

  // Stage i holds the vector after iteration i - 1
  logic signed [15:0] x_stage [2:ITERATIONS];
  logic signed [15:0] y_stage [2:ITERATIONS];
  logic signed [13:0] z_stage [1:ITERATIONS-1];
  logic [1:0]         quadrant_stage [1:ITERATIONS];

  // Iteration 0 always turns forward since the residue is never negative,
  // so x and y are both 9944 afterwards and need no register. The residue
  // minus 8192 is the residue with its top bit inverted.
  always_ff @(posedge clk) begin
    z_stage[1] <= $signed({~phase[13], phase[12:0]});
    quadrant_stage[1] <= phase[15:14];
  end

  for (genvar i = 1; i < ITERATIONS; i++) begin : g_iteration
    logic signed [15:0] x_in, y_in;
    logic forward;

    if (i == 1) begin : g_constant
      assign x_in = START;
      assign y_in = START;
    end else begin : g_register
      assign x_in = x_stage[i];
      assign y_in = y_stage[i];
    end

    assign forward = !z_stage[i][13];

    always_ff @(posedge clk) begin
      x_stage[i+1] <= forward ? x_in - (y_in >>> i) : x_in + (y_in >>> i);
      y_stage[i+1] <= forward ? y_in + (x_in >>> i) : y_in - (x_in >>> i);
      quadrant_stage[i+1] <= quadrant_stage[i];
    end

    if (i < ITERATIONS - 1) begin : g_angle
      always_ff @(posedge clk) begin
        z_stage[i+1] <= forward ? z_stage[i] - ANGLE[i] : z_stage[i] + ANGLE[i];
      end
    end
  end

  // Rounding by 8
  logic signed [12:0] x_rounded, y_rounded;
  logic [1:0] quadrant_rounded;

  function automatic logic signed [12:0] round_by_eight(input logic signed [15:0] value);
    logic signed [15:0] biased;
    biased = value + 16'sd4 - {15'd0, value[15]};
    return biased[15:3];
  endfunction

  always_ff @(posedge clk) begin
    x_rounded <= round_by_eight(x_stage[ITERATIONS]);
    y_rounded <= round_by_eight(y_stage[ITERATIONS]);
    quadrant_rounded <= quadrant_stage[ITERATIONS];
  end

  // Quadrant and saturation
  function automatic logic [11:0] saturate(input logic signed [13:0] value);
    if (value > 14'sd2047) return 12'h7ff;
    if (value < -14'sd2048) return 12'h800;
    return value[11:0];
  endfunction

  logic signed [13:0] x_wide, y_wide;
  assign x_wide = 14'(x_rounded);
  assign y_wide = 14'(y_rounded);

  always_ff @(posedge clk) begin
    case (quadrant_rounded)
      2'd0: begin cosine <= saturate(x_wide);  sine <= saturate(y_wide);  end
      2'd1: begin cosine <= saturate(-y_wide); sine <= saturate(x_wide);  end
      2'd2: begin cosine <= saturate(-x_wide); sine <= saturate(-y_wide); end
      default: begin cosine <= saturate(y_wide); sine <= saturate(-x_wide); end
    endcase
  end

endmodule
