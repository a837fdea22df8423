// Self-checking testbench of haarlem_ce_column: replays one vector set chosen by +test=NAME
module haarlem_ce_column_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk;
  logic stopping;

  // Carrier bus, packed as in bus.hex
  logic [63:0] bus_drive;
  logic [11:0] cbus_out_i;
  logic [11:0] cbus_out_q;
  logic [14:0] cbus_out_index;
  logic [2:0] cbus_out_channel;
  logic cbus_out_valid;
  logic cbus_out_sos;
  logic cbus_out_eos;
  logic [18:0] cbus_out_header;

  // Lower instance
  logic pclk_lower;
  logic rst_n_lower;
  logic presetn_lower;
  logic est_lower_valid;
  logic est_lower_sos;
  logic est_lower_eos;
  logic est_lower_error;
  logic [14:0] est_lower_index;
  logic [11:0] est_lower_h1_i;
  logic [11:0] est_lower_h1_q;
  logic [11:0] est_lower_h2_i;
  logic [11:0] est_lower_h2_q;
  logic apb_lower_psel;
  logic apb_lower_penable;
  logic apb_lower_pwrite;
  logic [11:0] apb_lower_paddr;
  logic [31:0] apb_lower_pwdata;
  logic [31:0] apb_lower_prdata;
  logic apb_lower_pready;
  logic apb_lower_pslverr;
  logic [15:0] scan_lower_in;
  logic [15:0] scan_lower_out;

  // Upper instance
  logic pclk_upper;
  logic rst_n_upper;
  logic presetn_upper;
  logic est_upper_valid;
  logic est_upper_sos;
  logic est_upper_eos;
  logic est_upper_error;
  logic [14:0] est_upper_index;
  logic [11:0] est_upper_h1_i;
  logic [11:0] est_upper_h1_q;
  logic [11:0] est_upper_h2_i;
  logic [11:0] est_upper_h2_q;
  logic apb_upper_psel;
  logic apb_upper_penable;
  logic apb_upper_pwrite;
  logic [11:0] apb_upper_paddr;
  logic [31:0] apb_upper_pwdata;
  logic [31:0] apb_upper_prdata;
  logic apb_upper_pready;
  logic apb_upper_pslverr;
  logic [15:0] scan_upper_in;
  logic [15:0] scan_upper_out;

  haarlem_ce_column dut (
    .clk_lower        (clk),
    .rst_n_lower      (rst_n_lower),
    .pclk_lower       (pclk_lower),
    .presetn_lower    (presetn_lower),
    .clk_upper        (clk),
    .rst_n_upper      (rst_n_upper),
    .pclk_upper       (pclk_upper),
    .presetn_upper    (presetn_upper),
    .cbus_in_i        (bus_drive[11:0]),
    .cbus_in_q        (bus_drive[23:12]),
    .cbus_in_index    (bus_drive[38:24]),
    .cbus_in_channel  (bus_drive[41:39]),
    .cbus_in_valid    (bus_drive[42]),
    .cbus_in_sos      (bus_drive[43]),
    .cbus_in_eos      (bus_drive[44]),
    .cbus_in_header   (bus_drive[63:45]),
    .cbus_out_i       (cbus_out_i),
    .cbus_out_q       (cbus_out_q),
    .cbus_out_index   (cbus_out_index),
    .cbus_out_channel (cbus_out_channel),
    .cbus_out_valid   (cbus_out_valid),
    .cbus_out_sos     (cbus_out_sos),
    .cbus_out_eos     (cbus_out_eos),
    .cbus_out_header  (cbus_out_header),
    .est_lower_valid  (est_lower_valid),
    .est_lower_sos    (est_lower_sos),
    .est_lower_eos    (est_lower_eos),
    .est_lower_error  (est_lower_error),
    .est_lower_index  (est_lower_index),
    .est_lower_h1_i   (est_lower_h1_i),
    .est_lower_h1_q   (est_lower_h1_q),
    .est_lower_h2_i   (est_lower_h2_i),
    .est_lower_h2_q   (est_lower_h2_q),
    .est_upper_valid  (est_upper_valid),
    .est_upper_sos    (est_upper_sos),
    .est_upper_eos    (est_upper_eos),
    .est_upper_error  (est_upper_error),
    .est_upper_index  (est_upper_index),
    .est_upper_h1_i   (est_upper_h1_i),
    .est_upper_h1_q   (est_upper_h1_q),
    .est_upper_h2_i   (est_upper_h2_i),
    .est_upper_h2_q   (est_upper_h2_q),
    .apb_lower_psel   (apb_lower_psel),
    .apb_lower_penable(apb_lower_penable),
    .apb_lower_pwrite (apb_lower_pwrite),
    .apb_lower_paddr  (apb_lower_paddr),
    .apb_lower_pwdata (apb_lower_pwdata),
    .apb_lower_prdata (apb_lower_prdata),
    .apb_lower_pready (apb_lower_pready),
    .apb_lower_pslverr(apb_lower_pslverr),
    .apb_upper_psel   (apb_upper_psel),
    .apb_upper_penable(apb_upper_penable),
    .apb_upper_pwrite (apb_upper_pwrite),
    .apb_upper_paddr  (apb_upper_paddr),
    .apb_upper_pwdata (apb_upper_pwdata),
    .apb_upper_prdata (apb_upper_prdata),
    .apb_upper_pready (apb_upper_pready),
    .apb_upper_pslverr(apb_upper_pslverr),
    .scan_lower_en    (1'b0),
    .test_mode_lower  (1'b0),
    .scan_lower_in    (scan_lower_in),
    .scan_lower_out   (scan_lower_out),
    .scan_upper_en    (1'b0),
    .test_mode_upper  (1'b0),
    .scan_upper_in    (scan_upper_in),
    .scan_upper_out   (scan_upper_out)
  );

  wire [63:0] bus_seen = {cbus_out_header, cbus_out_eos, cbus_out_sos, cbus_out_valid,
                          cbus_out_channel, cbus_out_index, cbus_out_q, cbus_out_i};

  // Bench side of each instance
  logic lower_loaded;
  logic lower_ready;
  int lower_faults;
  logic upper_loaded;
  logic upper_ready;
  int upper_faults;

  haarlem_ce_level_agent lower (
    .level       (3'd0),
    .levels      (4'd2),
    .clk         (clk),
    .stopping    (stopping),
    .pclk        (pclk_lower),
    .rst_n       (rst_n_lower),
    .presetn     (presetn_lower),
    .apb_psel    (apb_lower_psel),
    .apb_penable (apb_lower_penable),
    .apb_pwrite  (apb_lower_pwrite),
    .apb_paddr   (apb_lower_paddr),
    .apb_pwdata  (apb_lower_pwdata),
    .apb_prdata  (apb_lower_prdata),
    .apb_pready  (apb_lower_pready),
    .apb_pslverr (apb_lower_pslverr),
    .est_valid   (est_lower_valid),
    .est_sos     (est_lower_sos),
    .est_eos     (est_lower_eos),
    .est_error   (est_lower_error),
    .est_index   (est_lower_index),
    .est_h1_i    (est_lower_h1_i),
    .est_h1_q    (est_lower_h1_q),
    .est_h2_i    (est_lower_h2_i),
    .est_h2_q    (est_lower_h2_q),
    .scan_in     (scan_lower_in),
    .scan_out    (scan_lower_out),
    .loaded      (lower_loaded),
    .ready       (lower_ready),
    .faults      (lower_faults)
  );

  haarlem_ce_level_agent upper (
    .level       (3'd1),
    .levels      (4'd2),
    .clk         (clk),
    .stopping    (stopping),
    .pclk        (pclk_upper),
    .rst_n       (rst_n_upper),
    .presetn     (presetn_upper),
    .apb_psel    (apb_upper_psel),
    .apb_penable (apb_upper_penable),
    .apb_pwrite  (apb_upper_pwrite),
    .apb_paddr   (apb_upper_paddr),
    .apb_pwdata  (apb_upper_pwdata),
    .apb_prdata  (apb_upper_prdata),
    .apb_pready  (apb_upper_pready),
    .apb_pslverr (apb_upper_pslverr),
    .est_valid   (est_upper_valid),
    .est_sos     (est_upper_sos),
    .est_eos     (est_upper_eos),
    .est_error   (est_upper_error),
    .est_index   (est_upper_index),
    .est_h1_i    (est_upper_h1_i),
    .est_h1_q    (est_upper_h1_q),
    .est_h2_i    (est_upper_h2_i),
    .est_h2_q    (est_upper_h2_q),
    .scan_in     (scan_upper_in),
    .scan_out    (scan_upper_out),
    .loaded      (upper_loaded),
    .ready       (upper_ready),
    .faults      (upper_faults)
  );

  haarlem_ce_stack_control control (
    .levels      (4'd2),
    .clk         (clk),
    .bus_drive   (bus_drive),
    .bus_seen    (bus_seen),
    .all_loaded  (lower_loaded && upper_loaded),
    .all_ready   (lower_ready && upper_ready),
    .level_faults(lower_faults + upper_faults),
    .stopping    (stopping)
  );

endmodule


// Clock, carrier bus and the end of a run, for a stack of any number of instances. The bus
// leaves the top of the stack one cycle per instance after it enters the bottom.
module haarlem_ce_stack_control (
  input  logic [3:0]  levels,
  output logic        clk = 1'b0,
  output logic [63:0] bus_drive = '0,
  input  logic [63:0] bus_seen,
  input  logic        all_loaded,
  input  logic        all_ready,
  input  int          level_faults,
  output logic        stopping = 1'b0
);

  timeunit 1ns;
  timeprecision 1ps;

  // Run limits
  localparam int MAX_CYCLES = 1 << 21;
  localparam int WATCHDOG_CYCLES = 20000;

  // Start-up reset, as each level agent counts it
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;

  logic [31:0] meta [0:3];
  logic [63:0] bus_words [0:MAX_CYCLES-1];
  logic [63:0] bus_history [0:7] = '{default: '0};

  string test_name;
  int n_cycles;
  int n_levels;
  int end_cycle;
  bit loaded = 1'b0;
  int max_mismatches = 20;

  int cycle = -(RESET_CYCLES + SETTLE_CYCLES + 1);
  int clk_edges = 0;
  int mismatches = 0;
  int errors = 0;
  bit run_complete = 1'b0;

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

  function automatic bit counted();
    return mismatches + errors < max_mismatches;
  endfunction

  task automatic bench_error(input string message);
    if (counted()) begin
      $display("ERROR cycle %0d %s", cycle, message);
    end
    errors++;
  endtask

  // The level agents print their own summaries at the rise of stopping, and the run finishes
  // at the next falling edge, so that the verdict stays the last line.
  task automatic end_run();
    if (stopping) begin
      return;
    end
    stopping = 1'b1;
  endtask

  always @(negedge clk) begin
    if (stopping && !run_complete) begin
      $display("cycles %0d levels %0d bus mismatches %0d errors %0d", cycle < 0 ? 0 : cycle + 1, levels,
               mismatches, errors);
      run_complete = 1'b1;
      $finish;
    end
  end

  final begin
    if (!run_complete) begin
      $display("ERROR the run ended before the bench finished it");
    end
    if (run_complete && mismatches == 0 && errors == 0 && level_faults == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $error("%0d bus mismatches, %0d bus errors and %0d level faults in test %s", mismatches, errors,
             level_faults, test_name);
      $display("BENCH FAIL");
    end
  end

  // Vectors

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
      root = (levels == 4'd2) ? "build/column/vectors" : $sformatf("build/column/vectors%0d", levels);
    end
    folder = {root, "/", test_name};
    if (!file_exists({folder, "/meta.hex"}) || !file_exists({folder, "/bus.hex"})) begin
      bench_error({"vectors missing in ", folder});
      return;
    end

    $readmemh({folder, "/meta.hex"}, meta);
    n_cycles = int'(meta[0]);
    n_levels = int'(meta[1]);
    end_cycle = int'(meta[3]);
    if (n_levels != int'(levels)) begin
      bench_error($sformatf("the vectors are written for %0d levels, the bench has %0d", n_levels, levels));
      return;
    end
    if (n_cycles <= 0 || n_cycles > MAX_CYCLES || end_cycle < n_cycles) begin
      bench_error($sformatf("vector sizes %0d %0d out of range", n_cycles, end_cycle));
      return;
    end
    $readmemh({folder, "/bus.hex"}, bus_words, 0, n_cycles - 1);
    $display("test %s: %0d levels, %0d cycles, end at %0d", test_name, n_levels, n_cycles, end_cycle);
    loaded = 1'b1;
  endtask

  // The agents load their own vectors at 1 ps, once their level ports have settled.
  initial begin
    void'($value$plusargs("max_mismatches=%d", max_mismatches));
    #2ps;
    load_vectors();
    if (!all_loaded) begin
      bench_error("a level agent could not load its vectors");
    end
    if (!loaded || !all_loaded) begin
      end_run();
    end
  end

  // Clock

  initial begin : clk_source
    real period_ns;
    realtime clk_half;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.0;
    end
    clk_half = period_ns / 2.0;
    forever begin
      #(clk_half) clk = ~clk;
    end
  end

  // Carrier bus, driven on the falling edge for the next rising edge. Before cycle 0 the fields
  // toggle with no carrier on the bus.
  always @(negedge clk) begin
    int upcoming;
    upcoming = cycle + 1;
    if (upcoming < 0) begin
      bus_drive <= (64'h9e37_79b9_7f4a_7c15 * 64'(clk_edges)) & ~(64'h7 << 42);
    end
    else if (loaded && upcoming < n_cycles) begin
      bus_drive <= bus_words[upcoming];
    end
    else begin
      bus_drive <= '0;
    end
  end

  always @(posedge clk) begin
    int depth;
    depth = int'(levels);
    clk_edges <= clk_edges + 1;
    cycle = cycle + 1;

    // Feedthrough of the whole stack, from the first edge at which the bus has passed every level
    if (clk_edges >= depth && bus_seen !== bus_history[depth - 1]) begin
      for (int field = 7; field >= 0; field--) begin
        if (bus_field(bus_seen, field) !== bus_field(bus_history[depth - 1], field)) begin
          if (counted()) begin
            $display("MISMATCH cycle %0d %s expected 0x%0h actual 0x%0h (bus of cycle %0d)", cycle,
                     bus_field_name(field), bus_field(bus_history[depth - 1], field),
                     bus_field(bus_seen, field), cycle - depth);
          end
          mismatches++;
        end
      end
    end
    for (int n = 7; n > 0; n--) begin
      bus_history[n] = bus_history[n - 1];
    end
    bus_history[0] = bus_drive;

    if (loaded && cycle >= 0) begin
      if ($isunknown(bus_seen)) begin
        bench_error($sformatf("carrier bus unknown: %h", bus_seen));
      end
      if (mismatches + errors + level_faults >= max_mismatches) begin
        $display("stopping after %0d mismatches and errors", max_mismatches);
        end_run();
      end
      if (cycle >= end_cycle && all_ready) begin
        end_run();
      end
      if (cycle >= end_cycle + WATCHDOG_CYCLES) begin
        bench_error($sformatf("watchdog: %0d cycles past the end, every APB queue and reset done %0d",
                              WATCHDOG_CYCLES, all_ready));
        end_run();
      end
    end
  end

endmodule


// One instance's side of the bench: its pclk, resets, APB queue and coefficient record, and the
// checks of its estimates and APB outputs against the vectors of its level
module haarlem_ce_level_agent (
  input  logic [2:0]  level,
  input  logic [3:0]  levels,
  input  logic        clk,
  input  logic        stopping,
  output logic        pclk = 1'b0,
  output logic        rst_n = 1'b0,
  output logic        presetn = 1'b0,
  output logic        apb_psel = 1'b0,
  output logic        apb_penable = 1'b0,
  output logic        apb_pwrite = 1'b0,
  output logic [11:0] apb_paddr = '0,
  output logic [31:0] apb_pwdata = '0,
  input  logic [31:0] apb_prdata,
  input  logic        apb_pready,
  input  logic        apb_pslverr,
  input  logic        est_valid,
  input  logic        est_sos,
  input  logic        est_eos,
  input  logic        est_error,
  input  logic [14:0] est_index,
  input  logic [11:0] est_h1_i,
  input  logic [11:0] est_h1_q,
  input  logic [11:0] est_h2_i,
  input  logic [11:0] est_h2_q,
  output logic [15:0] scan_in = '0,
  input  logic [15:0] scan_out,
  output logic        loaded = 1'b0,
  output logic        ready,
  output int          faults
);

  timeunit 1ns;
  timeprecision 1ps;

  // Run limits
  localparam int MAX_ESTIMATES = 1 << 18;
  localparam int MAX_OPS = 1 << 14;
  localparam int MAX_CLK_RESETS = 1024;

  // Start-up reset: rst_n is high again from edge RELEASE_CYCLE
  localparam int RESET_CYCLES = 20;
  localparam int SETTLE_CYCLES = 10;
  localparam int RELEASE_CYCLE = -SETTLE_CYCLES;

  localparam realtime PCLK_HALF = 5.0;

  // Operation codes of ops.hex
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_READ = 4'd2;
  localparam logic [3:0] OP_CLK_RESET = 4'd3;
  localparam logic [3:0] OP_APB_RESET = 4'd4;
  localparam logic [3:0] OP_WAIT = 4'd5;

  wire [66:0] est_seen = {est_valid, est_sos, est_eos, est_error, est_index,
                          est_h1_i, est_h1_q, est_h2_i, est_h2_q};

  // Vectors
  logic [31:0] run_meta [0:3];
  logic [31:0] meta [0:4];
  logic [99:0] est_words [0:MAX_ESTIMATES-1];
  logic [127:0] op_words [0:MAX_OPS-1];

  string name;
  string test_name;
  int n_estimates;
  int n_ops;
  int latency;
  logic [31:0] measure_cycle;
  int pclk_offset_ps;
  int clk_reset_first [0:MAX_CLK_RESETS-1];
  int clk_reset_last [0:MAX_CLK_RESETS-1];
  int n_clk_resets = 0;
  int max_mismatches = 20;

  // Run state. cycle is the index of the latest rising clk edge, with 0 the first edge after
  // the start-up reset; it changes only on rising clk edges.
  int cycle = -(RESET_CYCLES + SETTLE_CYCLES + 1);
  int next_estimate = 0;
  int mismatches = 0;
  int errors = 0;
  int apb_done_count = 0;
  int apb_abandoned = 0;
  int apb_timed = 0;
  bit apb_queue_done = 1'b0;
  bit apb_resets_done = 1'b0;
  int measured_latency = -1;
  bit symbol_measured = 1'b0;
  int clk_edges = 0;

  assign ready = apb_queue_done && apb_resets_done;
  assign faults = mismatches + errors;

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

  task automatic mismatch(input string field, input logic [31:0] expected,
                          input logic [31:0] actual, input string note = "");
    if (mismatches + errors < max_mismatches) begin
      $display("MISMATCH cycle %0d %s %s expected 0x%0h actual 0x%0h%s", cycle, name, field, expected,
               actual, note);
    end
    mismatches++;
  endtask

  task automatic bench_error(input string message);
    if (mismatches + errors < max_mismatches) begin
      $display("ERROR cycle %0d %s %s", cycle, name, message);
    end
    errors++;
  endtask

  // The last checks and the summary, once the control ends the run
  always @(posedge stopping) begin
    if (loaded && next_estimate < n_estimates && cycle >= int'(est_words[next_estimate][97:66]) + latency) begin
      bench_error($sformatf("%0d estimates never checked, the first due at %0d", n_estimates - next_estimate,
                            int'(est_words[next_estimate][97:66]) + latency));
    end
    $display("%s: estimates %0d/%0d apb %0d abandoned %0d timed %0d mismatches %0d errors %0d", name,
             next_estimate, n_estimates, apb_done_count, apb_abandoned, apb_timed, mismatches, errors);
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
    string run;
    string folder;

    if (!$value$plusargs("test=%s", test_name)) begin
      bench_error("no +test=NAME given");
      return;
    end
    if (!$value$plusargs("vectors=%s", root)) begin
      root = (levels == 4'd2) ? "build/column/vectors" : $sformatf("build/column/vectors%0d", levels);
    end
    run = {root, "/", test_name};
    folder = $sformatf("%s/level%0d", run, level);

    if (!file_exists({run, "/meta.hex"}) || !file_exists({folder, "/meta.hex"})
        || !file_exists({folder, "/est.hex"}) || !file_exists({folder, "/ops.hex"})) begin
      bench_error({"vectors missing in ", folder});
      return;
    end

    $readmemh({run, "/meta.hex"}, run_meta);
    $readmemh({folder, "/meta.hex"}, meta);
    latency = int'(run_meta[2]);
    n_estimates = int'(meta[0]);
    n_ops = int'(meta[1]);
    measure_cycle = meta[2];
    pclk_offset_ps = int'(meta[3]);
    if (pclk_offset_ps <= 0 || pclk_offset_ps >= 10000 || pclk_offset_ps % 500 == 0) begin
      bench_error($sformatf("pclk offset %0d ps puts pclk edges on clk edges", pclk_offset_ps));
      return;
    end
    if (n_estimates > MAX_ESTIMATES || n_ops > MAX_OPS || n_estimates < 0 || n_ops < 0) begin
      bench_error($sformatf("vector sizes %0d %0d out of range", n_estimates, n_ops));
      return;
    end

    if (n_estimates > 0) begin
      $readmemh({folder, "/est.hex"}, est_words, 0, n_estimates - 1);
    end
    if (n_ops > 0) begin
      $readmemh({folder, "/ops.hex"}, op_words, 0, n_ops - 1);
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
        if (n_clk_resets > 0 && clk_reset_first[n_clk_resets] < clk_reset_first[n_clk_resets - 1]) begin
          bench_error("clk resets out of order in ops.hex");
          return;
        end
        n_clk_resets++;
      end
    end

    $display("%s: channel %0d, %0d estimates, %0d operations, latency %0d, pclk offset %0d ps", name,
             meta[4], n_estimates, n_ops, latency, pclk_offset_ps);
    loaded = 1'b1;
  endtask

  initial begin
    void'($value$plusargs("max_mismatches=%d", max_mismatches));
    #1ps;
    if (levels == 4'd2) begin
      name = (level == 3'd0) ? "lower" : "upper";
    end
    else begin
      name = $sformatf("level%0d", level);
    end
    load_vectors();
  end

  // pclk, with its own phase

  initial begin : pclk_source
    wait (loaded);
    #(pclk_offset_ps * 1ps) pclk = 1'b1;
    forever begin
      #(PCLK_HALF) pclk = ~pclk;
    end
  end

  // rst_n and scan inputs, driven on the falling edge for the next rising edge. The scan inputs
  // toggle freely, since scan_en is 0.

  // Called once per cycle, in order, so the search starts at the last reset passed
  int reset_index = 0;

  function automatic bit clk_reset_at(input int at_cycle);
    if (at_cycle < RELEASE_CYCLE) begin
      return 1'b1;
    end
    while (reset_index < n_clk_resets && clk_reset_last[reset_index] < at_cycle) begin
      reset_index++;
    end
    return reset_index < n_clk_resets && at_cycle >= clk_reset_first[reset_index];
  endfunction

  always @(negedge clk) begin
    rst_n <= !clk_reset_at(cycle + 1);
    scan_in <= 16'(clk_edges * 40503 + 1009 * int'(level));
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
        // Low from the rising clk edge of the op's cycle, so the first pclk edge at or after
        // that cycle sees it low.
        wait (cycle >= int'(op_words[op][127:96]));
        presetn = 1'b0;
        record_apb_reset();
        repeat (int'(op_words[op][77:46])) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    end
    apb_resets_done = 1'b1;
  end

  // Coefficient record
  // COEF_ADDR, COEF_DATA and the SRAM words as the transfers themselves reported them: a
  // COEF_CMD that ends normally has advanced COEF_ADDR and moved the word, one that ends with
  // apb_pslverr has changed nothing, and presetn clears COEF_ADDR and COEF_DATA. A COEF_CMD
  // write cut by presetn leaves the word old or new, so the record keeps a second candidate
  // for it until a read tells them apart. Reads marked in ops.hex are checked against the
  // record as well as against the vectors.
  localparam logic [11:0] COEF_ADDR_REG = 12'h010;
  localparam logic [11:0] COEF_CMD_REG = 12'h014;
  localparam logic [11:0] COEF_DATA_REG = 12'h020;

  logic [7:0] record_addr = '0;
  logic [127:0] record_data [0:1] = '{default: '0};
  bit [1:0] record_data_open = 2'b01;
  bit record_data_known = 1'b1;
  int record_data_from = -1;
  logic [127:0] record_word [0:255][0:1];
  bit [1:0] record_word_open [0:255] = '{default: 2'b00};

  task automatic record_apb_reset();
    record_addr = '0;
    record_data = '{default: '0};
    record_data_open = 2'b01;
    record_data_known = 1'b1;
    record_data_from = -1;
  endtask

  task automatic record_transfer(input logic [127:0] word, input bit abandoned, input bit error,
                                 input logic [7:0] address, input logic [127:0] data,
                                 input bit data_known);
    logic [11:0] reg_address;
    reg_address = {word[89:80], 2'b00};
    if (word[95:92] != OP_WRITE) begin
      return;
    end

    if (reg_address == COEF_CMD_REG && word[46] && int'(address) == record_data_from) begin
      record_data_from = -1;
    end
    if (reg_address == COEF_CMD_REG && abandoned && word[46]) begin
      if (data_known && record_word_open[address] == 2'b01) begin
        record_word[address][1] = data;
        record_word_open[address] = (data == record_word[address][0]) ? 2'b01 : 2'b11;
      end
      else if (!data_known || !(record_word_open[address] == 2'b11 && data == record_word[address][1])) begin
        record_word_open[address] = 2'b00;
      end
    end
    if (abandoned || error) begin
      return;
    end

    if (reg_address == COEF_ADDR_REG) begin
      record_addr = word[53:46];
    end
    else if (reg_address[11:4] == COEF_DATA_REG[11:4]) begin
      record_data[0][32 * reg_address[3:2] +: 32] = word[77:46];
      record_data[1][32 * reg_address[3:2] +: 32] = word[77:46];
    end
    else if (reg_address == COEF_CMD_REG && word[46]) begin
      record_word[address][0] = data;
      record_word_open[address] = data_known ? 2'b01 : 2'b00;
      record_addr = address + 8'd1;
    end
    else if (reg_address == COEF_CMD_REG) begin
      record_data = record_word[address];
      record_data_open = record_word_open[address];
      record_data_known = record_word_open[address] != 2'b00;
      record_data_from = int'(address);
      record_addr = address + 8'd1;
    end
  endtask

  task automatic record_check(input int op, input logic [127:0] word, input logic [31:0] value);
    logic [11:0] reg_address;
    bit [1:0] agree;
    reg_address = {word[89:80], 2'b00};
    if (reg_address == COEF_ADDR_REG) begin
      if (value !== {24'd0, record_addr}) begin
        mismatch("COEF_ADDR by the record", {24'd0, record_addr}, value, $sformatf(" (operation %0d)", op));
      end
    end
    else if (reg_address[11:4] == COEF_DATA_REG[11:4]) begin
      if (!record_data_known) begin
        bench_error($sformatf("operation %0d reads COEF_DATA%0d, which the record does not know", op,
                              reg_address[3:2]));
        return;
      end
      for (int n = 0; n < 2; n++) begin
        agree[n] = record_data_open[n] && value === record_data[n][32 * reg_address[3:2] +: 32];
      end
      if (agree == 2'b00) begin
        mismatch($sformatf("COEF_DATA%0d by the record", reg_address[3:2]),
                 record_data[0][32 * reg_address[3:2] +: 32], value,
                 $sformatf(" (operation %0d%s)", op, record_data_open[1] ? ", or the word before a cut write" : ""));
      end
      else if (agree != record_data_open) begin
        // A read that tells the two candidates apart also settles the word they came from.
        if (agree == 2'b10) begin
          record_data[0] = record_data[1];
        end
        record_data_open = 2'b01;
        if (record_data_from >= 0 && record_word_open[record_data_from] == 2'b11) begin
          record_word[record_data_from][0] = record_data[0];
          record_word_open[record_data_from] = 2'b01;
        end
      end
    end
    else begin
      bench_error($sformatf("operation %0d: no record of register 0x%03h", op, reg_address));
    end
  endtask

  // End of a timed transfer
  // The vectors give the clk cycle of the pclk edge that ends the transfer, less the op's
  // cycle, and bit 90 says whether presetn ends it there.
  task automatic check_end(input int op, input logic [127:0] word, input bit abandoned);
    int expected;
    string field;
    string note;
    expected = int'(word[127:96]) + int'(word[11:0]);
    field = abandoned ? "presetn end cycle" : "apb_pready cycle";
    note = $sformatf(" (operation %0d at 0x%03h", op, word[89:78]);
    if (abandoned != word[90]) begin
      mismatch("apb transfer abandoned", 32'(word[90]), 32'(abandoned),
               $sformatf("%s, expected to end at %0d)", note, expected));
    end
    else if (cycle < expected) begin
      mismatch(field, 32'(expected), 32'(cycle), $sformatf("%s, %0d cycles early)", note, expected - cycle));
    end
    else if (cycle > expected) begin
      mismatch(field, 32'(expected), 32'(cycle), $sformatf("%s, %0d cycles late)", note, cycle - expected));
    end
  endtask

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
    logic [7:0] address;
    logic [127:0] data;
    bit data_known;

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
      address = record_addr;
      data = record_data[0];
      data_known = record_data_known && record_data_open == 2'b01;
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
      if (word[12]) begin
        check_end(op, word, abandoned);
        apb_timed++;
      end
      record_transfer(word, abandoned, apb_pslverr === 1'b1, address, data, data_known);
      if (abandoned) begin
        apb_abandoned++;
        continue;
      end
      apb_done_count++;
      if (word[13] && word[95:92] == OP_READ) begin
        record_check(op, word, apb_prdata);
      end
      if (!word[90] && apb_pslverr !== word[91]) begin
        mismatch("apb_pslverr", 32'(word[91]), 32'(apb_pslverr),
                 $sformatf(" (operation %0d at 0x%03h)", op, word[89:78]));
      end
      if (word[95:92] == OP_READ && (apb_prdata & word[45:14]) !== (word[77:46] & word[45:14])) begin
        mismatch("apb_prdata", word[77:46] & word[45:14], apb_prdata & word[45:14],
                 $sformatf(" (operation %0d at 0x%03h, mask 0x%08h)", op, word[89:78], word[45:14]));
      end
    end

    if (active) begin
      @(negedge pclk);
      apb_idle();
    end
    apb_queue_done = 1'b1;
  end

  // APB outputs: never unknown, 0 while the pclk domain is held in reset, and 0 outside the
  // access phase of a transfer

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

    if (loaded && cycle >= 0 && !stopping) begin
      if ($isunknown({est_seen, scan_out})) begin
        bench_error($sformatf("outputs unknown: est %h scan_out %h", est_seen, scan_out));
      end

      // Figures of the lowest level keep the block's names
      if (est_valid === 1'b1 && measured_latency < 0 && n_estimates > 0) begin
        measured_latency = cycle - int'(est_words[0][97:66]);
        $display("FIGURE %slatency_cycles %0d", level == 3'd0 ? "" : {name, "_"}, measured_latency);
      end
      if (measure_cycle != '1 && !symbol_measured && measured_latency >= 0
          && est_valid === 1'b1 && est_eos === 1'b1
          && cycle - measured_latency >= int'(measure_cycle)) begin
        symbol_measured = 1'b1;
        $display("FIGURE %ssymbol_cycles %0d", level == 3'd0 ? "" : {name, "_"},
                 cycle - int'(measure_cycle) + 1);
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
    end
  end

endmodule
