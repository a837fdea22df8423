// Scan shift harness for a stitched haarlem_ce netlist
`timescale 1ns/1ps
module scan_shift_tb;

  // SHIFT_CYCLES, PATTERN_FILE and RESULT_FILE, written from the chain file
  `include "scan_shift_config.svh"

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [SHIFT_CYCLES];

  // Shift mode: both clocks at 10 ns, in phase
  always #5 clk = ~clk;
  always #5 pclk = ~pclk;

  // Every functional input at 0 and both resets inactive
  haarlem_ce dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .pclk            (pclk),
    .presetn         (1'b1),
    .cbus_in_i       (12'd0),
    .cbus_in_q       (12'd0),
    .cbus_in_index   (15'd0),
    .cbus_in_channel (3'd0),
    .cbus_in_valid   (1'b0),
    .cbus_in_sos     (1'b0),
    .cbus_in_eos     (1'b0),
    .cbus_in_header  (19'd0),
    .cbus_out_i      (),
    .cbus_out_q      (),
    .cbus_out_index  (),
    .cbus_out_channel(),
    .cbus_out_valid  (),
    .cbus_out_sos    (),
    .cbus_out_eos    (),
    .cbus_out_header (),
    .est_valid       (),
    .est_sos         (),
    .est_eos         (),
    .est_error       (),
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
    .apb_pready      (),
    .apb_pslverr     (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Line k of the result file is scan_out after k shifts, sampled at the falling edge
  // that follows shift k, where scan_in takes its next bit.
  integer result;

  initial begin
    $readmemb(PATTERN_FILE, pattern);
    result = $fopen(RESULT_FILE, "w");
    if (result == 0) $fatal(1, "cannot write %s", RESULT_FILE);
    scan_in = pattern[0];
    #1 $fdisplay(result, "%b", scan_out);
    for (int shift = 1; shift <= SHIFT_CYCLES; shift++) begin
      @(negedge clk);
      $fdisplay(result, "%b", scan_out);
      if (shift < SHIFT_CYCLES) scan_in = pattern[shift];
    end
    $fclose(result);
    $display("SCAN SHIFT DONE %0d shifts", SHIFT_CYCLES);
    $finish;
  end

endmodule
