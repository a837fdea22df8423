// Self-checking testbench of haarlem_ce: replays one vector set chosen by +test=NAME
module haarlem_ce_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Run limits
  localparam int MAX_CYCLES = 1 << 20;
  localparam int MAX_ESTIMATES = 1 << 20;
  localparam int MAX_OPS = 1 << 14;
  localparam int MAX_CLK_RESETS = 64;
  localparam int MAX_MISMATCHES = 20;
  localparam int WATCHDOG_CYCLES = 20000;

  // Start-up reset: rst_n is high again from edge RELEASE_CYCLE
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int RELEASE_CYCLE = -SETTLE_CYCLES;

  // The pclk offset keeps every pclk edge off the clk edges, so the
  // processes of the two clocks never run in the same time step.
  localparam realtime PCLK_HALF = 5.0;
  localparam realtime PCLK_OFFSET = 3.333;

  // Operation codes of ops.hex
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CLK_RESET = 4'd3;
  localparam logic [3:0] OP_APB_RESET = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;

  // Clocks and resets
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  realtime clk_half;

  // Carrier bus, packed as in bus.hex
  logic [63:0] bus_drive = '0;
  logic [11:0] cbus_out_i;
  logic [11:0] cbus_out_q;
  logic [14:0] cbus_out_index;
  logic [2:0] cbus_out_channel;
  logic cbus_out_valid;
  logic cbus_out_sos;
  logic cbus_out_eos;
  logic [18:0] cbus_out_header;

  // Estimate port
  logic est_valid;
  logic est_sos;
  logic est_eos;
  logic est_error;
  logic [14:0] est_index;
  logic [11:0] est_h1_i;
  logic [11:0] est_h1_q;
  logic [11:0] est_h2_i;
  logic [11:0] est_h2_q;

  // APB
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Scan, off in functional use
  logic [15:0] scan_out;

  haarlem_ce dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .cbus_in_i       (bus_drive[11:0]),
    .cbus_in_q       (bus_drive[23:12]),
    .cbus_in_index   (bus_drive[38:24]),
    .cbus_in_channel (bus_drive[41:39]),
    .cbus_in_valid   (bus_drive[42]),
    .cbus_in_sos     (bus_drive[43]),
    .cbus_in_eos     (bus_drive[44]),
    .cbus_in_header  (bus_drive[63:45]),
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
    .est_index       (est_index),
    .est_h1_i        (est_h1_i),
    .est_h1_q        (est_h1_q),
    .est_h2_i        (est_h2_i),
    .est_h2_q        (est_h2_q),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (16'h0000),
    .scan_out        (scan_out)
  );

  wire [63:0] bus_seen = {cbus_out_header, cbus_out_eos, cbus_out_sos, cbus_out_valid,
                          cbus_out_channel, cbus_out_index, cbus_out_q, cbus_out_i};
  wire [66:0] est_seen = {est_valid, est_sos, est_eos, est_error, est_index,
                          est_h1_i, est_h1_q, est_h2_i, est_h2_q};

  // Vectors
  logic [31:0] meta [0:5];
  logic [63:0] bus_words [0:MAX_CYCLES-1];
  logic [99:0] est_words [0:MAX_ESTIMATES-1];
  logic [127:0] op_words [0:MAX_OPS-1];

  string test_name;
  int n_cycles;
  int n_estimates;
  int n_ops;
  int latency;
  logic [31:0] measure_cycle;
  int end_cycle;
  bit loaded = 1'b0;
  int clk_reset_first [0:MAX_CLK_RESETS-1];
  int clk_reset_last [0:MAX_CLK_RESETS-1];
  int n_clk_resets = 0;

  // Run state. cycle is the index of the latest rising clk edge, with 0 the
  // first edge after the start-up reset; it changes only on rising clk edges.
  int cycle = -(RESET_CYCLES + SETTLE_CYCLES + 1);
  int next_estimate = 0;
  int mismatches = 0;
  int errors = 0;
  int apb_done_count = 0;
  int apb_abandoned = 0;
  bit apb_queue_done = 1'b0;
  bit apb_resets_done = 1'b0;
  bit run_complete = 1'b0;
  int measured_latency = -1;
  bit symbol_measured = 1'b0;
  logic [63:0] bus_previous = '0;
  int clk_edges = 0;

  // Reporting

  function automatic string est_field_name(input int field);
    case (field)
      0: return "est_h2_q";
      1: return "est_h2_i";
      2: return "est_h1_q";
      3: return "est_h1_i";
      4: return "est_index";
      5: return "est_error";
      6: return "est_eos";
      7: return "est_sos";
      default: return "est_valid";
    endcase
  endfunction

  function automatic logic [14:0] est_field(input logic [66:0] word, input int field);
    case (field)
      0: return 15'(word[11:0]);
      1: return 15'(word[23:12]);
      2: return 15'(word[35:24]);
      3: return 15'(word[47:36]);
      4: return word[62:48];
      5: return 15'(word[63]);
      6: return 15'(word[64]);
      7: return 15'(word[65]);
      default: return 15'(word[66]);
    endcase
  endfunction

  function automatic string bus_field_name(input int field);
    case (field)
      0: return "cbus_out_i";
      1: return "cbus_out_q";
      2: return "cbus_out_index";
      3: return "cbus_out_channel";
      4: return "cbus_out_valid";
      5: return "cbus_out_sos";
      6: return "cbus_out_eos";
      default: return "cbus_out_header";
    endcase
  endfunction

  function automatic logic [18:0] bus_field(input logic [63:0] word, input int field);
    case (field)
      0: return 19'(word[11:0]);
      1: return 19'(word[23:12]);
      2: return 19'(word[38:24]);
      3: return 19'(word[41:39]);
      4: return 19'(word[42]);
      5: return 19'(word[43]);
      6: return 19'(word[44]);
      default: return word[63:45];
    endcase
  endfunction

  task automatic mismatch(input string field, input logic [31:0] expected,
                          input logic [31:0] actual, input string note = "");
    if (mismatches + errors < MAX_MISMATCHES) begin
      $display("MISMATCH cycle %0d %s expected 0x%0h actual 0x%0h%s", cycle, field, expected,
               actual, note);
    end
    mismatches++;
  endtask

  task automatic bench_error(input string message);
    if (mismatches + errors < MAX_MISMATCHES) begin
      $display("ERROR cycle %0d %s", cycle, message);
    end
    errors++;
  endtask

  task automatic end_run();
    if (run_complete) begin
      return;
    end
    $display("cycles %0d estimates %0d/%0d apb %0d abandoned %0d mismatches %0d errors %0d",
             cycle < 0 ? 0 : cycle + 1, next_estimate, n_estimates, apb_done_count, apb_abandoned,
             mismatches, errors);
    run_complete = 1'b1;
    $finish;
  endtask

  // The verdict is printed here, after $finish, so that it is the last line
  // the bench prints; the $error marks a failed run for every simulator.
  final begin
    if (!run_complete) begin
      $display("ERROR the run ended before the bench finished it");
    end
    if (run_complete && mismatches == 0 && errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("%0d mismatches and %0d errors in test %s", mismatches, errors, test_name);
      $display("BENCH FAIL");
    end
  end

  // Vector loading

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic load_vectors();
    string root;
    string folder;

    if (!$value$plusargs("test=%s", test_name)) begin
      bench_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("vectors=%s", root)) begin
      root = "build/vectors";
    end
    folder = {root, "/", test_name};

    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/bus.hex"})
        || !file_exists({folder, "/est.hex"}) || !file_exists({folder, "/ops.hex"})) begin
      bench_error({"vectors missing in ", folder});
      return;
    end

    $readmemh({folder, "/meta.hex"}, meta);
    n_cycles = int'(meta[0]);
    n_estimates = int'(meta[1]);
    n_ops = int'(meta[2]);
    latency = int'(meta[3]);
    measure_cycle = meta[4];
    end_cycle = int'(meta[5]);
    if (n_cycles > MAX_CYCLES || n_estimates > MAX_ESTIMATES || n_ops > MAX_OPS
        || n_cycles < 0 || n_estimates < 0 || n_ops < 0 || end_cycle < 0) begin
      bench_error($sformatf("vector sizes %0d %0d %0d %0d out of range", n_cycles,
                            n_estimates, n_ops, end_cycle));
      return;
    end

    if (n_cycles > 0) begin
      $readmemh({folder, "/bus.hex"}, bus_words);
    end
    if (n_estimates > 0) begin
      $readmemh({folder, "/est.hex"}, est_words);
    end
    if (n_ops > 0) begin
      $readmemh({folder, "/ops.hex"}, op_words);
    end

    // clk resets leave the APB queue
    for (int op = 0; op < n_ops; op++) begin
      if (op_words[op][95:92] == OP_CLK_RESET) begin
        if (n_clk_resets == MAX_CLK_RESETS) begin
          bench_error("too many clk resets in ops.hex");
          return;
        end
        clk_reset_first[n_clk_resets] = int'(op_words[op][127:96]);
        clk_reset_last[n_clk_resets] = int'(op_words[op][127:96]) + int'(op_words[op][77:46]) - 1;
        n_clk_resets++;
      end
    end

    $display("test %s: %0d cycles, %0d estimates, %0d operations, latency %0d, end at %0d",
             test_name, n_cycles, n_estimates, n_ops, latency, end_cycle);
    loaded = 1'b1;
  endtask

  initial begin
    load_vectors();
    if (!loaded) begin
      end_run();
    end
  end

  // Clocks

  initial begin : clk_source
    real period_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk_half = period_ns / 2.0;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  initial begin : pclk_source
    #(PCLK_OFFSET) pclk = 1'b1;
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  // Carrier bus and rst_n, driven on the falling edge for the next rising edge

  function automatic bit clk_reset_at(input int at_cycle);
    if (at_cycle < RELEASE_CYCLE) begin
      return 1'b1;
    end
    for (int reset = 0; reset < n_clk_resets; reset++) begin
      if (at_cycle >= clk_reset_first[reset] && at_cycle <= clk_reset_last[reset]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(negedge clk) begin
    int upcoming;
    upcoming = cycle + 1;
    if (upcoming < 0) begin
      // Before cycle 0 the fields toggle with no carrier on the bus.
      bus_drive <= (64'h9e37_79b9_7f4a_7c15 * 64'(clk_edges)) & ~(64'h7 << 42);
    end
    else if (upcoming < n_cycles) begin
      bus_drive <= bus_words[upcoming];
    end
    else begin
      bus_drive <= '0;
    end
    rst_n <= !clk_reset_at(upcoming);
  end

  // presetn: the start-up reset, then each APB reset of ops.hex
  // The APB outputs are checked from the first pclk edge after the start-up release.
  bit apb_checked = 1'b0;

  initial begin : apb_resets
    wait (loaded && cycle >= RELEASE_CYCLE - 1);
    @(negedge clk);
    presetn = 1'b1;
    apb_checked = 1'b1;

    for (int op = 0; op < n_ops; op++) begin
      if (op_words[op][95:92] == OP_APB_RESET) begin
        // Low from the rising clk edge of the op's cycle, so the first pclk
        // edge at or after that cycle sees it low.
        wait (cycle >= int'(op_words[op][127:96]));
        presetn = 1'b0;
        repeat (int'(op_words[op][77:46])) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    end
    apb_resets_done = 1'b1;
  end

  // APB queue

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
  endtask

  initial begin : apb_queue
    bit active;
    bit abandoned;
    logic [127:0] word;

    active = 1'b0;
    wait (loaded && cycle >= 0);
    @(posedge pclk);

    for (int op = 0; op < n_ops; op++) begin
      word = op_words[op];
      if (word[95:92] == OP_CLK_RESET || word[95:92] == OP_APB_RESET) begin
        continue;
      end

      // Start edge: the first at or after the op's cycle, with presetn high
      while (cycle < int'(word[127:96]) || !presetn) begin
        if (active) begin
          @(negedge pclk);
          apb_idle();
          active = 1'b0;
        end
        @(posedge pclk);
      end
      if (word[95:92] == OP_WAIT) begin
        continue;
      end
      if (word[95:92] != OP_WRITE && word[95:92] != OP_READ) begin
        bench_error($sformatf("operation %0d has unknown code %0d", op, word[95:92]));
        continue;
      end

      // Setup and access phases
      @(negedge pclk);
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = (word[95:92] == OP_WRITE);
      apb_paddr = word[89:78];
      apb_pwdata = (word[95:92] == OP_WRITE) ? word[77:46] : '0;
      active = 1'b1;
      @(posedge pclk);
      abandoned = !presetn;
      if (!abandoned) begin
        @(negedge pclk);
        apb_penable = 1'b1;
        do begin
          @(posedge pclk);
          abandoned = !presetn;
        end while (!abandoned && apb_pready !== 1'b1);
      end

      // Response
      if (abandoned) begin
        apb_abandoned++;
        continue;
      end
      apb_done_count++;
      if (!word[90] && apb_pslverr !== word[91]) begin
        mismatch("apb_pslverr", 32'(word[91]), 32'(apb_pslverr),
                 $sformatf(" (operation %0d at 0x%03h)", op, word[89:78]));
      end
      if (word[95:92] == OP_READ && (apb_prdata & word[45:14]) !== (word[77:46] & word[45:14])) begin
        mismatch("apb_prdata", word[77:46] & word[45:14], apb_prdata & word[45:14],
                 $sformatf(" (operation %0d at 0x%03h, mask 0x%08h)", op, word[89:78],
                           word[45:14]));
      end
    end

    if (active) begin
      @(negedge pclk);
      apb_idle();
    end
    apb_queue_done = 1'b1;
  end

  // APB outputs: never unknown, 0 while the pclk domain is held in reset, and
  // 0 outside the access phase of a transfer

  logic [2:0] presetn_history = 3'b111;

  always @(posedge pclk) begin
    if (apb_checked) begin
      if ($isunknown({apb_prdata, apb_pready, apb_pslverr})) begin
        bench_error($sformatf("APB outputs unknown: prdata %h pready %b pslverr %b",
                              apb_prdata, apb_pready, apb_pslverr));
      end
      else if (presetn_history[2:1] == 2'b00 && {apb_prdata, apb_pready, apb_pslverr} != '0) begin
        bench_error($sformatf("APB outputs not 0 in reset: prdata %h pready %b pslverr %b",
                              apb_prdata, apb_pready, apb_pslverr));
      end
      else if (!(apb_psel && apb_penable) && {apb_prdata, apb_pready, apb_pslverr} != '0) begin
        bench_error($sformatf("APB outputs not 0 outside an access phase: prdata %h pready %b pslverr %b",
                              apb_prdata, apb_pready, apb_pslverr));
      end
    end
    presetn_history <= {presetn_history[1:0], presetn};
  end

  // clk domain checks

  always @(posedge clk) begin
    logic [66:0] expected;

    clk_edges <= clk_edges + 1;
    cycle = cycle + 1;

    // Feedthrough, from the second edge on
    if (clk_edges > 0 && bus_seen !== bus_previous) begin
      for (int field = 7; field >= 0; field--) begin
        if (bus_field(bus_seen, field) !== bus_field(bus_previous, field)) begin
          mismatch(bus_field_name(field), 32'(bus_field(bus_previous, field)),
                   32'(bus_field(bus_seen, field)));
        end
      end
    end
    bus_previous = bus_drive;

    if (loaded && cycle >= 0) begin
      if ($isunknown({est_seen, scan_out})) begin
        bench_error($sformatf("outputs unknown: est %h scan_out %h", est_seen, scan_out));
      end

      // Figures
      if (est_valid === 1'b1 && measured_latency < 0 && n_estimates > 0) begin
        measured_latency = cycle - int'(est_words[0][97:66]);
        $display("FIGURE latency_cycles %0d", measured_latency);
      end
      if (measure_cycle != '1 && !symbol_measured && measured_latency >= 0
          && est_valid === 1'b1 && est_eos === 1'b1
          && cycle - measured_latency >= int'(measure_cycle)) begin
        symbol_measured = 1'b1;
        $display("FIGURE symbol_cycles %0d", cycle - int'(measure_cycle) + 1);
      end

      // Estimate due now, or none
      expected = '0;
      while (next_estimate < n_estimates
             && int'(est_words[next_estimate][97:66]) + latency < cycle) begin
        bench_error($sformatf("estimate %0d is out of order in est.hex", next_estimate));
        next_estimate++;
      end
      if (next_estimate < n_estimates
          && int'(est_words[next_estimate][97:66]) + latency == cycle) begin
        expected = {1'b1, est_words[next_estimate][65:0]};
      end
      if (est_seen !== expected) begin
        if (expected[66] && !est_valid) begin
          bench_error($sformatf("estimate %0d missing (carrier of cycle %0d, index %0d)",
                                next_estimate, est_words[next_estimate][97:66],
                                est_words[next_estimate][62:48]));
        end
        else if (!expected[66] && est_valid) begin
          bench_error($sformatf("extra estimate, index %0d", est_index));
        end
        else begin
          for (int field = 8; field >= 0; field--) begin
            if (est_field(est_seen, field) !== est_field(expected, field)) begin
              mismatch(est_field_name(field), 32'(est_field(expected, field)),
                       32'(est_field(est_seen, field)),
                       expected[66] ? $sformatf(" (estimate %0d)", next_estimate) : "");
            end
          end
        end
      end
      if (expected[66]) begin
        next_estimate++;
      end

      // End of run
      if (mismatches + errors >= MAX_MISMATCHES) begin
        $display("stopping after %0d mismatches and errors", MAX_MISMATCHES);
        end_run();
      end
      if (cycle >= end_cycle && apb_queue_done && apb_resets_done) begin
        if (next_estimate < n_estimates) begin
          bench_error($sformatf("%0d estimates never checked, the first due at %0d",
                                n_estimates - next_estimate,
                                int'(est_words[next_estimate][97:66]) + latency));
        end
        end_run();
      end
      if (cycle >= end_cycle + WATCHDOG_CYCLES) begin
        bench_error($sformatf("watchdog: %0d cycles past the end, APB queue done %0d, APB resets done %0d",
                              WATCHDOG_CYCLES, apb_queue_done, apb_resets_done));
        end_run();
      end
    end
  end

endmodule
