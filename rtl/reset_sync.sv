// Reset synchronizer: the raw reset is sampled as data
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  // No asynchronous reset here because no scan flop of the kit has one, so
  // assertion also takes two edges, as the interface allows. The second
  // stage holds the complement for the same reason as in the synchronizer.
  logic stage, rst_out;

  always_ff @(posedge clk) begin
    stage <= rst_n_in;
    rst_out <= ~stage;
  end

  assign rst_n_out = ~rst_out;

endmodule
