// APB handshake contract, bound into the register block of our own contract runs
module apb_crossing_checker (
  input logic         pclk,
  input logic         clk,
  input logic         request,
  input logic [2:0]   request_command,
  input logic [19:0]  request_data,
  input logic [127:0] request_coef,
  input logic         acknowledge,
  input logic         answer_error,
  input logic [15:0]  answer_word,
  input logic [127:0] answer_coef
);

  // A word may change at the edge that raises its qualifier and at the edge
  // that lowers it, and must hold at every edge in between. The clk side
  // answers a request that is still up in rst_n at once, so there the answer
  // is written by the same edge that raises the acknowledge. Both are
  // launched together and the pclk side reads the answer only two of its
  // edges later, so that edge is allowed.
  //
  // Nothing here is switched off by a reset. The answer must hold through
  // rst_n until the request falls, and presetn clears the command registers
  // at the same pclk edge that drops the request.

  // clk side
  logic         acknowledge_was_up = 1'b0;
  logic         held_error;
  logic [15:0]  held_word;
  logic [127:0] held_coef;

  always @(posedge clk) begin
    if (acknowledge_was_up && acknowledge === 1'b1) begin
      assert (answer_error === held_error)
        else $error("apb contract: answer_error changed while acknowledge is up");
      assert (answer_word === held_word)
        else $error("apb contract: answer_word changed while acknowledge is up");
      assert (answer_coef === held_coef)
        else $error("apb contract: answer_coef changed while acknowledge is up");
    end
    acknowledge_was_up <= acknowledge === 1'b1;
    held_error <= answer_error;
    held_word <= answer_word;
    held_coef <= answer_coef;
  end

  // pclk side
  // request_coef is the pclk side's coef_data. The RTL lets a COEF_DATA write
  // complete during a configuration push, which changes the word under the
  // request and fails this check. Only coefficient commands use the word, and
  // no bench run writes COEF_DATA during a push.
  logic         request_was_up = 1'b0;
  logic [2:0]   held_command;
  logic [19:0]  held_data;
  logic [127:0] held_request_coef;

  always @(posedge pclk) begin
    if (request_was_up && request === 1'b1) begin
      assert (request_command === held_command)
        else $error("apb contract: request_command changed while request is up");
      assert (request_data === held_data)
        else $error("apb contract: request_data changed while request is up");
      assert (request_coef === held_request_coef)
        else $error("apb contract: coef_data changed while request is up");
    end
    request_was_up <= request === 1'b1;
    held_command <= request_command;
    held_data <= request_data;
    held_request_coef <= request_coef;
  end

endmodule

bind apb_registers apb_crossing_checker u_contract (.*);
