// Queue of rotated pilot values waiting for the tap window. The oldest
// HEAD_DEPTH entries sit in a head buffer that the window reads in parallel
// and that can give up several entries in one cycle, which a symbol start
// needs. Newer entries wait in a circular body buffer that refills the head by
// one entry a cycle. Each entry carries the tag of its symbol.
module pilot_queue #(
  parameter int WIDTH = 48,
  parameter int TAG_WIDTH = 4,
  parameter int HEAD_DEPTH = 7,
  parameter int BODY_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(HEAD_DEPTH + 1)
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  input  logic                            push,
  input  logic [TAG_WIDTH-1:0]            push_tag,
  input  logic [WIDTH-1:0]                push_data,

  input  logic [COUNT_WIDTH-1:0]          pop_count,
  output logic [HEAD_DEPTH-1:0]           head_valid,
  output logic [HEAD_DEPTH*TAG_WIDTH-1:0] head_tag,
  output logic [HEAD_DEPTH*WIDTH-1:0]     head_data
);

  localparam int ENTRY_WIDTH = TAG_WIDTH + WIDTH;
  localparam int POINTER_WIDTH = $clog2(BODY_DEPTH);
  localparam int BODY_COUNT_WIDTH = $clog2(BODY_DEPTH + 1);

  logic [ENTRY_WIDTH-1:0]      body [2**POINTER_WIDTH];
  logic [POINTER_WIDTH-1:0]    write_pointer, read_pointer;
  logic [BODY_COUNT_WIDTH-1:0] body_count;
  logic [ENTRY_WIDTH-1:0]      body_oldest;
  logic                        evict;

  logic [ENTRY_WIDTH-1:0]      head [HEAD_DEPTH];
  logic [COUNT_WIDTH-1:0]      head_count;
  logic [COUNT_WIDTH-1:0]      taken;
  logic [COUNT_WIDTH-1:0]      remaining;
  logic                        refill;

  // A full queue drops its oldest value to make room. That only happens when
  // symbols far shorter than the latency follow each other, and it spares the
  // symbol after them, whose values are the newest.
  assign evict = push && body_count == BODY_COUNT_WIDTH'(BODY_DEPTH) && pop_count == '0;
  assign taken = evict ? COUNT_WIDTH'(1) : pop_count;

  assign body_oldest = body[read_pointer];
  assign remaining = head_count - taken;
  assign refill = body_count != '0 && remaining < COUNT_WIDTH'(HEAD_DEPTH);

  // Body entries, each written under its own clock gate
  for (genvar e = 0; e < BODY_DEPTH; e++) begin : g_body
    logic entry_clk;
    logic [ENTRY_WIDTH-1:0] entry;

    clock_gate u_clock_gate (
      .clk_in      (clk),
      .enable      (push && write_pointer == POINTER_WIDTH'(e)),
      .test_enable (test_enable),
      .clk_out     (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= {push_tag, push_data};
    end

    assign body[e] = entry;
  end

  // The read pointer never reaches the padding, which only keeps the read in range
  for (genvar e = BODY_DEPTH; e < 2**POINTER_WIDTH; e++) begin : g_padding
    assign body[e] = '0;
  end

  // Head slots
  // Slot i takes the entry pop_count places behind it, or the body's oldest
  // once those run out. Only the first slot past the survivors becomes valid.
  for (genvar i = 0; i < HEAD_DEPTH; i++) begin : g_head
    logic [ENTRY_WIDTH-1:0] shifted;

    always_comb begin
      shifted = body_oldest;
      for (int step = 0; step < HEAD_DEPTH - i; step++) begin
        if (taken == COUNT_WIDTH'(step)) shifted = head[i + step];
      end
    end

    always_ff @(posedge clk) begin
      head[i] <= COUNT_WIDTH'(i) < remaining ? shifted : body_oldest;
    end

    assign head_valid[i] = COUNT_WIDTH'(i) < head_count;
    assign head_tag[i*TAG_WIDTH +: TAG_WIDTH] = head[i][WIDTH +: TAG_WIDTH];
    assign head_data[i*WIDTH +: WIDTH] = head[i][WIDTH-1:0];
  end

  // Counts and pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_count <= '0;
      body_count <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      head_count <= remaining + COUNT_WIDTH'(refill);
      body_count <= body_count + BODY_COUNT_WIDTH'(push) - BODY_COUNT_WIDTH'(refill);
      if (push) begin
        write_pointer <= write_pointer == POINTER_WIDTH'(BODY_DEPTH - 1) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= read_pointer == POINTER_WIDTH'(BODY_DEPTH - 1) ? '0 : read_pointer + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) assert (pop_count <= head_count);
  end

endmodule
