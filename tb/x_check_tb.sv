// Four-state reset check: control outputs known once the resets have taken effect
`timescale 1ns/1ps
module x_check_tb;

  localparam int RESET_CYCLES = 20;
  localparam int RUN_CYCLES = 20;
  // A reset that is low at edge 1 clears the registers at edge 3 (interface, Reset)
  localparam int SETTLE_EDGES = 3;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  logic        est_valid, est_sos, est_eos, est_error;
  logic        apb_pready, apb_pslverr;
  logic [11:0] cbus_out_i, cbus_out_q;
  logic [14:0] cbus_out_index;
  logic [2:0]  cbus_out_channel;
  logic        cbus_out_valid, cbus_out_sos, cbus_out_eos;
  logic [18:0] cbus_out_header;
  logic [15:0] scan_out;

  // Functional clocks; pclk's edges stay clear of clk's
  always #0.5 clk = ~clk;
  initial begin
    #3.333;
    forever #5 pclk = ~pclk;
  end

  haarlem_ce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .cbus_in_i       (12'd0),
    .cbus_in_q       (12'd0),
    .cbus_in_index   (15'd0),
    .cbus_in_channel (3'd0),
    .cbus_in_valid   (1'b0),
    .cbus_in_sos     (1'b0),
    .cbus_in_eos     (1'b0),
    .cbus_in_header  (19'd0),
    .cbus_out_i      (cbus_out_i),
    .cbus_out_q      (cbus_out_q),
    .cbus_out_index  (cbus_out_index),
    .cbus_out_channel(cbus_out_channel),
    .cbus_out_valid  (cbus_out_valid),
    .cbus_out_sos    (cbus_out_sos),
    .cbus_out_eos    (cbus_out_eos),
    .cbus_out_header (cbus_out_header),
    .est_valid       (est_valid),
    .est_sos         (est_sos),
    .est_eos         (est_eos),
    .est_error       (est_error),
    .est_index       (),
    .est_h1_i        (),
    .est_h1_q        (),
    .est_h2_i        (),
    .est_h2_q        (),
    .apb_psel        (1'b0),
    .apb_penable     (1'b0),
    .apb_pwrite      (1'b0),
    .apb_paddr       (12'd0),
    .apb_pwdata      (32'd0),
    .apb_prdata      (),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'd0),
    .scan_out        (scan_out)
  );

  // First and last edges at which each output was seen unknown, 0 while it never was
  localparam int OUTPUTS = 15;
  string names [OUTPUTS] = '{"est_valid", "est_sos", "est_eos", "est_error", "apb_pready", "apb_pslverr",
                             "cbus_out_i", "cbus_out_q", "cbus_out_index", "cbus_out_channel", "cbus_out_valid",
                             "cbus_out_sos", "cbus_out_eos", "cbus_out_header", "scan_out"};
  int          widths [OUTPUTS] = '{1, 1, 1, 1, 1, 1, 12, 12, 15, 3, 1, 1, 1, 19, 16};
  int          first_edge [OUTPUTS];
  int          last_edge [OUTPUTS];
  string       last_value [OUTPUTS];
  int          checks [OUTPUTS];

  task automatic look(int index, int count, logic [18:0] value);
    string bits;
    checks[index]++;
    if ($isunknown(value)) begin
      bits = $sformatf("%b", value);
      if (first_edge[index] == 0) first_edge[index] = count;
      last_edge[index] = count;
      last_value[index] = bits.substr(19 - widths[index], 18);
    end
  endtask

  // The cbus_out register has no reset, so it is known one edge after its known input
  int clk_edges = 0;
  always @(posedge clk) begin
    clk_edges++;
    #0.1;
    look(6, clk_edges, cbus_out_i);
    look(7, clk_edges, cbus_out_q);
    look(8, clk_edges, cbus_out_index);
    look(9, clk_edges, cbus_out_channel);
    look(10, clk_edges, cbus_out_valid);
    look(11, clk_edges, cbus_out_sos);
    look(12, clk_edges, cbus_out_eos);
    look(13, clk_edges, cbus_out_header);
    look(14, clk_edges, scan_out);
    if (clk_edges >= SETTLE_EDGES) begin
      look(0, clk_edges, est_valid);
      look(1, clk_edges, est_sos);
      look(2, clk_edges, est_eos);
      look(3, clk_edges, est_error);
    end
  end

  int pclk_edges = 0;
  always @(posedge pclk) begin
    pclk_edges++;
    #0.1;
    if (pclk_edges >= SETTLE_EDGES) begin
      look(4, pclk_edges, apb_pready);
      look(5, pclk_edges, apb_pslverr);
    end
  end

  // Registers start at X, so cbus_out_valid is unknown before the first edge
  logic start_cbus_out_valid;
  initial #0.1 start_cbus_out_valid = cbus_out_valid;

  // Both resets low for RESET_CYCLES of pclk, the slower clock, then RUN_CYCLES more
  initial begin
    repeat (RESET_CYCLES) @(negedge pclk);
    rst_n = 1'b1;
    presetn = 1'b1;
    repeat (RUN_CYCLES) @(negedge pclk);
    for (int index = 0; index < OUTPUTS; index++) begin
      if (checks[index] == 0) begin
        $display("UNCHECKED %s", names[index]);
      end else if (first_edge[index] == 0) begin
        $display("KNOWN %s %0d checks", names[index], checks[index]);
      end else begin
        $display("UNKNOWN %s at edges %0d to %0d, last seen %s", names[index], first_edge[index],
                 last_edge[index], last_value[index]);
      end
    end
    $display("START cbus_out_valid %b", start_cbus_out_valid);
    $display("X CHECK DONE %0d clk edges, %0d pclk edges", clk_edges, pclk_edges);
    $finish;
  end

endmodule
