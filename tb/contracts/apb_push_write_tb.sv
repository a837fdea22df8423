// A COEF_DATA write during the configuration push that follows an rst_n
// reset. The register block runs alone with the APB handshake checker bound
// in. The outcome is checked by read-back and at the coefficient port, and
// the contract's messages are counted, since the write changes coef_data
// under the push's request.
`timescale 1ns / 1ps

module apb_push_write_tb;

  localparam logic [11:0] ADDRESS_CTRL = 12'h000;
  localparam logic [11:0] ADDRESS_SHIFT = 12'h004;
  localparam logic [11:0] ADDRESS_COEF_ADDR = 12'h010;
  localparam logic [11:0] ADDRESS_COEF_CMD = 12'h014;
  localparam logic [11:0] ADDRESS_COEF_DATA = 12'h020;

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;
  logic         apb_psel = 1'b0;
  logic         apb_penable = 1'b0;
  logic         apb_pwrite = 1'b0;
  logic [11:0]  apb_paddr = '0;
  logic [31:0]  apb_pwdata = '0;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic         cfg_enable;
  logic [2:0]   cfg_channel;
  logic [15:0]  cfg_shift;
  logic         coef_req;
  logic         coef_write;
  logic [7:0]   coef_addr;
  logic [127:0] coef_wdata;
  logic         coef_done = 1'b0;

  apb_registers dut (
    .pclk           (pclk),
    .presetn        (presetn),
    .test_enable    (1'b0),
    .rst_n_raw      (rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (rst_n),
    .cfg_enable     (cfg_enable),
    .cfg_channel    (cfg_channel),
    .cfg_shift      (cfg_shift),
    .err_event      (1'b0),
    .noest_event    (1'b0),
    .overflow_event (1'b0),
    .busy           (1'b0),
    .coef_req       (coef_req),
    .coef_write     (coef_write),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_rdata     ('0),
    .coef_done      (coef_done)
  );

  // Clocks as in the sign-off bench
  always #0.5 clk = !clk;

  initial begin
    #3.333;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // Coefficient memory port, done one cycle after the request
  logic         coef_seen = 1'b0;
  logic [7:0]   coef_seen_addr;
  logic [127:0] coef_seen_data;

  always @(posedge clk) begin
    coef_done <= coef_req;
    if (coef_req && coef_write) begin
      coef_seen <= 1'b1;
      coef_seen_addr <= coef_addr;
      coef_seen_data <= coef_wdata;
    end
  end

  // Outcome checks
  int failures = 0;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("push write: %s", what);
    end
  endtask

  // APB transfers, driven on the falling edge of pclk
  logic request_at_access;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output logic [31:0] read_data, output logic error);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    request_at_access = dut.request;
    forever begin
      @(posedge pclk);
      if (apb_pready === 1'b1) break;
    end
    read_data = apb_prdata;
    error = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic error;
    transfer(1'b1, address, data, unused, error);
    check(!error, $sformatf("write of %h gave an error", address));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    transfer(1'b0, address, 32'h0, data, error);
    check(!error, $sformatf("read of %h gave an error", address));
  endtask

  localparam logic [31:0] FIRST_WORD [4] = '{32'h0123_4567, 32'h89ab_cdef, 32'h0f1e_2d3c, 32'h4b5a_6978};
  localparam logic [31:0] PUSH_WORD = 32'hdead_beef;

  logic [31:0] data;

  initial begin
    #50;
    rst_n = 1'b1;
    #10;
    presetn = 1'b1;

    // Configuration and coefficient word before the reset
    write(ADDRESS_SHIFT, 32'h0000_1234);
    write(ADDRESS_CTRL, 32'h0000_0030);
    write(ADDRESS_COEF_ADDR, 32'h0000_0005);
    for (int index = 0; index < 4; index++) begin
      write(ADDRESS_COEF_DATA + 12'(4 * index), FIRST_WORD[index]);
    end
    #100;
    check(cfg_channel == 3'd3 && cfg_shift == 16'h1234 && !cfg_enable, "configuration not applied");

    // rst_n alone, then COEF_DATA written while the push's request is up
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    wait (dut.request === 1'b1);
    write(ADDRESS_COEF_DATA, PUSH_WORD);
    check(request_at_access === 1'b1, "the write did not reach its access phase during the push");
    wait (dut.request === 1'b0);
    #100;

    // The push restored the configuration, and the new word is the one used
    check(cfg_channel == 3'd3 && cfg_shift == 16'h1234 && !cfg_enable, "configuration not restored by the push");
    read(ADDRESS_CTRL, data);
    check(data == 32'h0000_0030, $sformatf("CTRL reads %h", data));
    read(ADDRESS_SHIFT, data);
    check(data == 32'h0000_1234, $sformatf("SHIFT reads %h", data));
    read(ADDRESS_COEF_DATA, data);
    check(data == PUSH_WORD, $sformatf("COEF_DATA word 0 reads %h", data));
    write(ADDRESS_COEF_CMD, 32'h0000_0001);
    check(coef_seen, "no coefficient write reached the memory");
    check(coef_seen_addr == 8'd5, $sformatf("coefficient write at %0d", coef_seen_addr));
    check(coef_seen_data == {FIRST_WORD[3], FIRST_WORD[2], FIRST_WORD[1], PUSH_WORD},
          $sformatf("coefficient write of %h", coef_seen_data));
    read(ADDRESS_COEF_ADDR, data);
    check(data == 32'h0000_0006, $sformatf("COEF_ADDR reads %h after the command", data));

    if (failures == 0) $display("push write outcome: pass");
    else $display("push write outcome: FAIL (%0d)", failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    $display("push write outcome: FAIL (watchdog)");
    $finish;
  end

endmodule
