// Grid engine contract, bound into every grid_engine of our own contract runs
module grid_engine_checker (
  input logic       clk,
  input logic       rst_n,
  input logic       grid_start,
  input logic       lookup_valid,
  input logic [3:0] sram_ce,
  input logic       grid_busy
);

  logic taken = 1'b0;
  logic was_busy = 1'b0;

  always @(posedge clk) begin
    taken <= rst_n && (grid_start || lookup_valid);
    was_busy <= rst_n && grid_busy;
    if (rst_n) begin
      assert (!taken || grid_busy)
        else $error("grid contract: not busy in the cycle after a request was taken");
      assert (sram_ce == '0 || grid_busy || was_busy)
        else $error("grid contract: SRAM enabled while not busy");
    end
  end

endmodule

bind grid_engine grid_engine_checker u_contract (.*);
