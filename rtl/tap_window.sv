// Window of TAPS rotated values for the filter. At a symbol's first carrier it
// is loaded from the queue head as v(0) repeated, then v(1) to v(HALF); at
// every later pilot-bearing carrier it moves up by one. An entry that is not
// in the queue when it is needed will never come for this symbol. Past the
// last pilot-bearing carrier of the spectrum the last value is repeated, but a
// value missing inside it was cut off by an error, and the window then stays
// flagged as cut off until the next symbol starts.
module tap_window #(
  parameter int TAPS = 8,
  parameter int WIDTH = 48,
  parameter int TAG_WIDTH = 4,
  parameter int HEAD_DEPTH = 7,
  localparam int COUNT_WIDTH = $clog2(HEAD_DEPTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            start,
  input  logic                            advance,
  input  logic                            in_spectrum,

  input  logic [HEAD_DEPTH-1:0]           head_valid,
  input  logic [HEAD_DEPTH*TAG_WIDTH-1:0] head_tag,
  input  logic [HEAD_DEPTH*WIDTH-1:0]     head_data,
  output logic [COUNT_WIDTH-1:0]          pop_count,

  output logic [TAPS*WIDTH-1:0]           window,
  output logic                            cut_off
);

  localparam int HALF = TAPS / 2;
  localparam int BELOW = (TAPS + 1) / 2 - 1;

  logic [WIDTH-1:0]     taps [TAPS];
  logic [WIDTH-1:0]     taps_next [TAPS];
  logic [WIDTH-1:0]     head_value [HALF + 1];
  logic [TAG_WIDTH-1:0] tag [HALF + 1];
  logic [TAG_WIDTH-1:0] window_tag, next_tag;
  logic                 current, missing;
  logic                 window_clk;

  for (genvar i = 0; i <= HALF; i++) begin : g_head
    assign head_value[i] = head_data[i*WIDTH +: WIDTH];
    assign tag[i] = head_tag[i*TAG_WIDTH +: TAG_WIDTH];
  end

  // Tags count the symbols in the order both ends see them. An entry whose
  // symbol has already started can only be left over from a full queue.
  function automatic logic older(input logic [TAG_WIDTH-1:0] entry, input logic [TAG_WIDTH-1:0] now);
    logic [TAG_WIDTH-1:0] distance;
    distance = now - entry;
    return distance != '0 && !distance[TAG_WIDTH-1];
  endfunction

  assign next_tag = window_tag + 1'b1;
  assign current = head_valid[0] && tag[0] == window_tag;

  always_comb begin
    logic more;
    more = 1'b0;
    missing = 1'b0;
    taps_next = taps;
    pop_count = '0;

    if (start) begin
      // First value below q = 0, then the next values while they are this symbol's
      more = head_valid[0] && tag[0] == next_tag;
      for (int j = 0; j <= BELOW; j++) taps_next[j] = head_value[0];
      pop_count = COUNT_WIDTH'(more || (head_valid[0] && older(tag[0], next_tag)));
      for (int i = 1; i <= HALF; i++) begin
        more = more && head_valid[i] && tag[i] == next_tag;
        taps_next[BELOW + i] = more ? head_value[i] : taps_next[BELOW + i - 1];
        pop_count = pop_count + COUNT_WIDTH'(more);
      end
      missing = !more;
    end else begin
      if (advance) begin
        for (int j = 0; j < TAPS - 1; j++) taps_next[j] = taps[j + 1];
        if (current) taps_next[TAPS - 1] = head_value[0];
        missing = !current;
      end
      if (advance && current || head_valid[0] && older(tag[0], window_tag)) begin
        pop_count = COUNT_WIDTH'(1);
      end
    end
  end

  // Window registers
  clock_gate u_clock_gate (
    .clk_in      (clk),
    .enable      (start || advance),
    .test_enable (test_enable),
    .clk_out     (window_clk)
  );

  always_ff @(posedge window_clk) begin
    taps <= taps_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_tag <= '0;
    end else if (start) begin
      window_tag <= next_tag;
    end
  end

  // Cut-off flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_off <= 1'b0;
    end else if (start) begin
      cut_off <= in_spectrum && missing;
    end else if (advance) begin
      cut_off <= cut_off || in_spectrum && missing;
    end
  end

  for (genvar j = 0; j < TAPS; j++) begin : g_out
    assign window[j*WIDTH +: WIDTH] = taps[j];
  end

endmodule
