// Two-flop synchronizer for one bit entering the clk domain
module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  // The first stage feeds nothing but the second, to give it a full cycle to
  // settle. The second stage holds the complement so that the kit's flops,
  // which only have an inverted output, chain with no gate in between.
  logic meta, q_inverted;

  always_ff @(posedge clk) begin
    meta <= d;
    q_inverted <= ~meta;
  end

  assign q = ~q_inverted;

endmodule
