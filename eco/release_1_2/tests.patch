--- a/tb/README.rst
+++ b/tb/README.rst
@@ -12,8 +12,11 @@
 ------
 
 ``clk`` runs at ``+period_ns`` (1.0 ns when it is not given) and ``pclk``
-at 10 ns, with its first rising edge at 3.333 ns, so that no ``pclk`` edge
-meets a ``clk`` edge at the 1.0 ns period.
+at 10 ns, with its first rising edge at the ``pclk`` offset. The offset is
+3.333 ns unless the vectors were written for another one (the seventh line of
+``meta.hex``, in ps). ``+pclk_offset_ps=N`` names it, and the run fails if it
+differs from the vectors. No ``pclk`` edge may meet a ``clk`` edge at the 1.0 ns
+period, so the offset must not be a multiple of 500 ps.
 Both resets are held low for 20 ``clk`` cycles and released together. Ten
 cycles later the next rising edge of ``clk`` is cycle 0, the first cycle of
 the vectors.
@@ -47,6 +50,12 @@
        ``apb_psel`` and ``apb_penable`` are not both 1
    * - ``apb_pslverr``, and ``apb_prdata`` under the read mask
      - the completing edge of each APB transfer
+   * - ``COEF_ADDR`` and ``COEF_DATA0`` to ``COEF_DATA3`` against the
+       coefficient record
+     - the completing edge of each read marked in ``ops.hex`` (bit 13)
+   * - the edge that ends the transfer, with ``apb_pready`` high or with
+       ``presetn`` low, against the cycle given in ``ops.hex``
+     - the end of each transfer timed by edges (bit 12)
 
 A missing estimate (``est_valid`` low at the due cycle) and an extra one
 (``est_valid`` high with nothing due) are errors. Every mismatch is printed
@@ -54,9 +63,27 @@
 
    MISMATCH cycle 741 est_h1_i expected 0xbd6 actual 0xbc6 (estimate 5)
 
+A transfer timed by edges gives the ``clk`` cycle of its last ``pclk`` edge, as
+the bench counts it, less the cycle of the op (bits 11:0), and bit 90 then says
+that ``presetn`` ends it. A transfer that completes at another edge is reported
+as ``apb_pready cycle``, one that completes where ``presetn`` should have cut it
+(or the reverse) as ``apb transfer abandoned``::
+
+   MISMATCH cycle 50122 apb_pready cycle expected 0xc3d4 actual 0xc3ca (operation 272 at 0x014, 10 cycles early)
+
 The ``presetn`` window leaves out the edges at which the synchronizer is
 still passing the reset in or out, because the outputs may change there.
 
+The coefficient record is kept by the bench from what each transfer reported
+at the ports, and does not use the vectors. A ``COEF_CMD`` that ends normally
+has moved the word (into the SRAM for a write, into ``COEF_DATA`` for a read)
+and advanced ``COEF_ADDR`` by one. One that ends with ``apb_pslverr`` has changed
+neither. ``presetn`` clears ``COEF_ADDR`` and ``COEF_DATA``. A ``COEF_CMD`` write
+cut by ``presetn`` leaves its word either as it was or written once, so the
+record keeps both until a read of the word tells them apart. A word that it
+cannot know (never written through a transfer it saw) makes a marked read of it
+a bench error.
+
 Operations
 ----------
 
@@ -116,14 +143,19 @@
        read the grid fresh, then the warm-up after each invalidation on a
        static channel, with NOEST read during and after it
    * - ``reset_clk``
-     - ``rst_n`` alone in mid-traffic, then the reload, and one-cycle pulses
-       swept across a STATUS read of an idle channel
+     - ``rst_n`` alone in mid-traffic, then the reload, one-cycle pulses
+       swept across a STATUS read of an idle channel, and ``rst_n`` swept
+       across ``COEF_CMD`` transfers (accepted writes and reads, writes refused
+       while RUNNING or BUSY) for four ``pclk`` cycles and for one ``clk``
+       cycle
    * - ``reset_apb``
-     - ``presetn`` alone in mid-traffic
+     - ``presetn`` alone in mid-traffic, and ``presetn`` swept across accepted
+       ``COEF_CMD`` writes and reads
    * - ``coef_apb``
      - coefficient accesses against traffic, register decoding and readback,
-       a command while the last symbol is still being filtered, and one after
-       ENABLE is cleared with the bus stopped
+       a command while the last symbol is still being filtered, one after
+       ENABLE is cleared with the bus stopped, and the ``COEF_CMD`` sweep of
+       ``reset_clk`` with the ``pclk`` offset at 8.75 ns
    * - ``header``
      - header changes between symbols, and invalid headers
    * - ``errors``
@@ -143,7 +175,21 @@
    * - ``back_to_back``
      - symbols of ours with no gap between them
 
-``+vectors=DIR`` reads the vector sets from another folder.
+``+vectors=DIR`` reads the vector sets from another folder, and
+``+max_mismatches=N`` lets a run go on past 20 mismatches and errors, to list
+every failing case.
+
+Sign-off passes these plusargs, before ``+period_ns``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - run
+     - plusargs
+   * - ``coef_apb``
+     - ``+test=coef_apb +pclk_offset_ps=8750``
+   * - every other run
+     - ``+test=<name>``
 
 Running
 -------
@@ -188,6 +234,13 @@
 design, so sign-off still counts those two as survivors. The faults, and what
 catches each, are kept in ``tests/cases/mutants``.
 
+The ``clk`` side raises its acknowledge at E + 2 or E + 4, and ``pclk`` samples
+it at its next edge. At 1.0 ns and 10 ns both edges fall within the ``pclk``
+period in which the request rose, so an acknowledge raised early (at E) moves no
+completing edge and no outcome, and no run catches it. With ``pclk`` at 6 ns, E + 4
+falls after the next ``pclk`` edge, and the same sweep then shows such a fault as
+``apb_pready cycle`` mismatches.
+
 ``scan_out`` is X in a four-state gate-level run once the chains are stitched
 (its last flops have no reset); sign-off's gate-level runs are two-state and do
 not see it. The scan chains and their checks describe how the chip should treat
--- a/tb/haarlem_ce_tb.sv
+++ b/tb/haarlem_ce_tb.sv
@@ -8,8 +8,7 @@
   localparam int MAX_CYCLES = 1 << 20;
   localparam int MAX_ESTIMATES = 1 << 20;
   localparam int MAX_OPS = 1 << 14;
-  localparam int MAX_CLK_RESETS = 64;
-  localparam int MAX_MISMATCHES = 20;
+  localparam int MAX_CLK_RESETS = 1024;
   localparam int WATCHDOG_CYCLES = 20000;
 
   // Start-up reset: rst_n is high again from edge RELEASE_CYCLE
@@ -17,10 +16,11 @@
   localparam int SETTLE_CYCLES = 10;
   localparam int RELEASE_CYCLE = -SETTLE_CYCLES;
 
-  // The pclk offset keeps every pclk edge off the clk edges, so the
-  // processes of the two clocks never run in the same time step.
+  // The pclk offset (+pclk_offset_ps, else the one the vectors were written
+  // for) must keep every pclk edge off the clk edges, so that the processes
+  // of the two clocks never run in the same time step.
   localparam realtime PCLK_HALF = 5.0;
-  localparam realtime PCLK_OFFSET = 3.333;
+  localparam int PCLK_OFFSET_PS = 3333;
 
   // Operation codes of ops.hex
   localparam logic [3:0] OP_WRITE = 4'd1;
@@ -121,7 +121,7 @@
                           est_h1_i, est_h1_q, est_h2_i, est_h2_q};
 
   // Vectors
-  logic [31:0] meta [0:5];
+  logic [31:0] meta [0:6];
   logic [63:0] bus_words [0:MAX_CYCLES-1];
   logic [99:0] est_words [0:MAX_ESTIMATES-1];
   logic [127:0] op_words [0:MAX_OPS-1];
@@ -137,6 +137,8 @@
   int clk_reset_first [0:MAX_CLK_RESETS-1];
   int clk_reset_last [0:MAX_CLK_RESETS-1];
   int n_clk_resets = 0;
+  int pclk_offset_ps = PCLK_OFFSET_PS;
+  int max_mismatches = 20;
 
   // Run state. cycle is the index of the latest rising clk edge, with 0 the
   // first edge after the start-up reset; it changes only on rising clk edges.
@@ -146,6 +148,7 @@
   int errors = 0;
   int apb_done_count = 0;
   int apb_abandoned = 0;
+  int apb_timed = 0;
   bit apb_queue_done = 1'b0;
   bit apb_resets_done = 1'b0;
   bit run_complete = 1'b0;
@@ -212,7 +215,7 @@
 
   task automatic mismatch(input string field, input logic [31:0] expected,
                           input logic [31:0] actual, input string note = "");
-    if (mismatches + errors < MAX_MISMATCHES) begin
+    if (mismatches + errors < max_mismatches) begin
       $display("MISMATCH cycle %0d %s expected 0x%0h actual 0x%0h%s", cycle, field, expected,
                actual, note);
     end
@@ -220,7 +223,7 @@
   endtask
 
   task automatic bench_error(input string message);
-    if (mismatches + errors < MAX_MISMATCHES) begin
+    if (mismatches + errors < max_mismatches) begin
       $display("ERROR cycle %0d %s", cycle, message);
     end
     errors++;
@@ -230,9 +233,9 @@
     if (run_complete) begin
       return;
     end
-    $display("cycles %0d estimates %0d/%0d apb %0d abandoned %0d mismatches %0d errors %0d",
+    $display("cycles %0d estimates %0d/%0d apb %0d abandoned %0d timed %0d mismatches %0d errors %0d",
              cycle < 0 ? 0 : cycle + 1, next_estimate, n_estimates, apb_done_count, apb_abandoned,
-             mismatches, errors);
+             apb_timed, mismatches, errors);
     run_complete = 1'b1;
     $finish;
   endtask
@@ -267,6 +270,7 @@
   task automatic load_vectors();
     string root;
     string folder;
+    int offset;
 
     if (!$value$plusargs("test=%s", test_name)) begin
       bench_error("no +test=NAME given");
@@ -290,6 +294,20 @@
     latency = int'(meta[3]);
     measure_cycle = meta[4];
     end_cycle = int'(meta[5]);
+    if (!$isunknown(meta[6])) begin
+      pclk_offset_ps = int'(meta[6]);
+    end
+    if ($value$plusargs("pclk_offset_ps=%d", offset)) begin
+      if (offset != pclk_offset_ps) begin
+        bench_error($sformatf("+pclk_offset_ps=%0d, but the vectors are written for %0d ps", offset,
+                              pclk_offset_ps));
+        return;
+      end
+    end
+    if (pclk_offset_ps <= 0 || pclk_offset_ps >= 10000 || pclk_offset_ps % 500 == 0) begin
+      bench_error($sformatf("pclk offset %0d ps puts pclk edges on clk edges", pclk_offset_ps));
+      return;
+    end
     if (n_cycles > MAX_CYCLES || n_estimates > MAX_ESTIMATES || n_ops > MAX_OPS
         || n_cycles < 0 || n_estimates < 0 || n_ops < 0 || end_cycle < 0) begin
       bench_error($sformatf("vector sizes %0d %0d %0d %0d out of range", n_cycles,
@@ -316,16 +334,21 @@
         end
         clk_reset_first[n_clk_resets] = int'(op_words[op][127:96]);
         clk_reset_last[n_clk_resets] = int'(op_words[op][127:96]) + int'(op_words[op][77:46]) - 1;
+        if (n_clk_resets > 0 && clk_reset_first[n_clk_resets] < clk_reset_first[n_clk_resets - 1]) begin
+          bench_error("clk resets out of order in ops.hex");
+          return;
+        end
         n_clk_resets++;
       end
     end
 
-    $display("test %s: %0d cycles, %0d estimates, %0d operations, latency %0d, end at %0d",
-             test_name, n_cycles, n_estimates, n_ops, latency, end_cycle);
+    $display("test %s: %0d cycles, %0d estimates, %0d operations, latency %0d, end at %0d, pclk offset %0d ps",
+             test_name, n_cycles, n_estimates, n_ops, latency, end_cycle, pclk_offset_ps);
     loaded = 1'b1;
   endtask
 
   initial begin
+    void'($value$plusargs("max_mismatches=%d", max_mismatches));
     load_vectors();
     if (!loaded) begin
       end_run();
@@ -346,7 +369,8 @@
   end
 
   initial begin : pclk_source
-    #(PCLK_OFFSET) pclk = 1'b1;
+    wait (loaded);
+    #(pclk_offset_ps * 1ps) pclk = 1'b1;
     forever begin
       #(PCLK_HALF) pclk = ~pclk;
     end
@@ -354,16 +378,17 @@
 
   // Carrier bus and rst_n, driven on the falling edge for the next rising edge
 
+  // Called once per cycle, in order, so the search starts at the last reset passed
+  int reset_index = 0;
+
   function automatic bit clk_reset_at(input int at_cycle);
     if (at_cycle < RELEASE_CYCLE) begin
       return 1'b1;
     end
-    for (int reset = 0; reset < n_clk_resets; reset++) begin
-      if (at_cycle >= clk_reset_first[reset] && at_cycle <= clk_reset_last[reset]) begin
-        return 1'b1;
-      end
+    while (reset_index < n_clk_resets && clk_reset_last[reset_index] < at_cycle) begin
+      reset_index++;
     end
-    return 1'b0;
+    return reset_index < n_clk_resets && at_cycle >= clk_reset_first[reset_index];
   endfunction
 
   always @(negedge clk) begin
@@ -398,6 +423,7 @@
         // edge at or after that cycle sees it low.
         wait (cycle >= int'(op_words[op][127:96]));
         presetn = 1'b0;
+        record_apb_reset();
         repeat (int'(op_words[op][77:46])) @(posedge pclk);
         @(negedge pclk);
         presetn = 1'b1;
@@ -406,6 +432,143 @@
     apb_resets_done = 1'b1;
   end
 
+  // Coefficient record
+  // COEF_ADDR, COEF_DATA and the SRAM words as the transfers themselves
+  // reported them: a COEF_CMD that ends normally has advanced COEF_ADDR and
+  // moved the word, one that ends with apb_pslverr has changed nothing, and
+  // presetn clears COEF_ADDR and COEF_DATA. A COEF_CMD write cut by presetn
+  // leaves the word old or new, so the record keeps a second candidate for
+  // it until a read tells them apart. Reads marked in ops.hex are checked
+  // against the record as well as against the vectors.
+  localparam logic [11:0] COEF_ADDR_REG = 12'h010;
+  localparam logic [11:0] COEF_CMD_REG = 12'h014;
+  localparam logic [11:0] COEF_DATA_REG = 12'h020;
+
+  logic [7:0] record_addr = '0;
+  logic [127:0] record_data [0:1] = '{default: '0};
+  bit [1:0] record_data_open = 2'b01;
+  bit record_data_known = 1'b1;
+  int record_data_from = -1;
+  logic [127:0] record_word [0:255][0:1];
+  bit [1:0] record_word_open [0:255] = '{default: 2'b00};
+
+  task automatic record_apb_reset();
+    record_addr = '0;
+    record_data = '{default: '0};
+    record_data_open = 2'b01;
+    record_data_known = 1'b1;
+    record_data_from = -1;
+  endtask
+
+  task automatic record_transfer(input logic [127:0] word, input bit abandoned, input bit error,
+                                 input logic [7:0] address, input logic [127:0] data,
+                                 input bit data_known);
+    logic [11:0] reg_address;
+    reg_address = {word[89:80], 2'b00};
+    if (word[95:92] != OP_WRITE) begin
+      return;
+    end
+
+    if (reg_address == COEF_CMD_REG && word[46] && int'(address) == record_data_from) begin
+      record_data_from = -1;
+    end
+    if (reg_address == COEF_CMD_REG && abandoned && word[46]) begin
+      if (data_known && record_word_open[address] == 2'b01) begin
+        record_word[address][1] = data;
+        record_word_open[address] = (data == record_word[address][0]) ? 2'b01 : 2'b11;
+      end
+      else if (!data_known || !(record_word_open[address] == 2'b11 && data == record_word[address][1])) begin
+        record_word_open[address] = 2'b00;
+      end
+    end
+    if (abandoned || error) begin
+      return;
+    end
+
+    if (reg_address == COEF_ADDR_REG) begin
+      record_addr = word[53:46];
+    end
+    else if (reg_address[11:4] == COEF_DATA_REG[11:4]) begin
+      record_data[0][32 * reg_address[3:2] +: 32] = word[77:46];
+      record_data[1][32 * reg_address[3:2] +: 32] = word[77:46];
+    end
+    else if (reg_address == COEF_CMD_REG && word[46]) begin
+      record_word[address][0] = data;
+      record_word_open[address] = data_known ? 2'b01 : 2'b00;
+      record_addr = address + 8'd1;
+    end
+    else if (reg_address == COEF_CMD_REG) begin
+      record_data = record_word[address];
+      record_data_open = record_word_open[address];
+      record_data_known = record_word_open[address] != 2'b00;
+      record_data_from = int'(address);
+      record_addr = address + 8'd1;
+    end
+  endtask
+
+  task automatic record_check(input int op, input logic [127:0] word, input logic [31:0] value);
+    logic [11:0] reg_address;
+    bit [1:0] agree;
+    reg_address = {word[89:80], 2'b00};
+    if (reg_address == COEF_ADDR_REG) begin
+      if (value !== {24'd0, record_addr}) begin
+        mismatch("COEF_ADDR by the record", {24'd0, record_addr}, value,
+                 $sformatf(" (operation %0d)", op));
+      end
+    end
+    else if (reg_address[11:4] == COEF_DATA_REG[11:4]) begin
+      if (!record_data_known) begin
+        bench_error($sformatf("operation %0d reads COEF_DATA%0d, which the record does not know", op,
+                              reg_address[3:2]));
+        return;
+      end
+      for (int n = 0; n < 2; n++) begin
+        agree[n] = record_data_open[n] && value === record_data[n][32 * reg_address[3:2] +: 32];
+      end
+      if (agree == 2'b00) begin
+        mismatch($sformatf("COEF_DATA%0d by the record", reg_address[3:2]),
+                 record_data[0][32 * reg_address[3:2] +: 32], value,
+                 $sformatf(" (operation %0d%s)", op, record_data_open[1] ? ", or the word before a cut write" : ""));
+      end
+      else if (agree != record_data_open) begin
+        // A read that tells the two candidates apart also settles the word they came from.
+        if (agree == 2'b10) begin
+          record_data[0] = record_data[1];
+        end
+        record_data_open = 2'b01;
+        if (record_data_from >= 0 && record_word_open[record_data_from] == 2'b11) begin
+          record_word[record_data_from][0] = record_data[0];
+          record_word_open[record_data_from] = 2'b01;
+        end
+      end
+    end
+    else begin
+      bench_error($sformatf("operation %0d: no record of register 0x%03h", op, reg_address));
+    end
+  endtask
+
+  // End of a timed transfer
+  // The vectors give the clk cycle of the pclk edge that ends the transfer,
+  // less the op's cycle, and bit 90 says whether presetn ends it there.
+  task automatic check_end(input int op, input logic [127:0] word, input bit abandoned);
+    int expected;
+    string field;
+    string note;
+    expected = int'(word[127:96]) + int'(word[11:0]);
+    field = abandoned ? "presetn end cycle" : "apb_pready cycle";
+    note = $sformatf(" (operation %0d at 0x%03h", op, word[89:78]);
+    if (abandoned != word[90]) begin
+      mismatch("apb transfer abandoned", 32'(word[90]), 32'(abandoned),
+               $sformatf("%s, expected to end at %0d)", note, expected));
+    end
+    else if (cycle < expected) begin
+      mismatch(field, 32'(expected), 32'(cycle), $sformatf("%s, %0d cycles early)", note, expected - cycle));
+    end
+    else if (cycle > expected) begin
+      mismatch(field, 32'(expected), 32'(cycle), $sformatf("%s, %0d cycles late)", note, cycle - expected));
+    end
+  endtask
+
   // APB queue
 
   task automatic apb_idle();
@@ -420,6 +583,9 @@
     bit active;
     bit abandoned;
     logic [127:0] word;
+    logic [7:0] address;
+    logic [127:0] data;
+    bit data_known;
 
     active = 1'b0;
     wait (loaded && cycle >= 0);
@@ -449,6 +615,9 @@
       end
 
       // Setup and access phases
+      address = record_addr;
+      data = record_data[0];
+      data_known = record_data_known && record_data_open == 2'b01;
       @(negedge pclk);
       apb_psel = 1'b1;
       apb_penable = 1'b0;
@@ -468,11 +637,19 @@
       end
 
       // Response
+      if (word[12]) begin
+        check_end(op, word, abandoned);
+        apb_timed++;
+      end
+      record_transfer(word, abandoned, apb_pslverr === 1'b1, address, data, data_known);
       if (abandoned) begin
         apb_abandoned++;
         continue;
       end
       apb_done_count++;
+      if (word[13] && word[95:92] == OP_READ) begin
+        record_check(op, word, apb_prdata);
+      end
       if (!word[90] && apb_pslverr !== word[91]) begin
         mismatch("apb_pslverr", 32'(word[91]), 32'(apb_pslverr),
                  $sformatf(" (operation %0d at 0x%03h)", op, word[89:78]));
@@ -585,8 +762,8 @@
       end
 
       // End of run
-      if (mismatches + errors >= MAX_MISMATCHES) begin
-        $display("stopping after %0d mismatches and errors", MAX_MISMATCHES);
+      if (mismatches + errors >= max_mismatches) begin
+        $display("stopping after %0d mismatches and errors", max_mismatches);
         end_run();
       end
       if (cycle >= end_cycle && apb_queue_done && apb_resets_done) begin
--- a/tests/cases/coef_apb.py
+++ b/tests/cases/coef_apb.py
@@ -7,7 +7,7 @@
 import coefficients
 
 SEED = 707
-OPTIONS = dict(channel=7)
+OPTIONS = dict(channel=7, pclk_offset_ps=8750)
 UPPER = 0x5A3C9601
 
 
@@ -139,3 +139,8 @@
         sc.others(1)
     sc.idle(600)
     sc.read_status(0x06, mask=0x07, errors=0)
+
+    # The COEF_CMD sweep of reset_clk with pclk at its second phase (8.75 ns rather than
+    # 3.333 ns), where a one-cycle rst_n pulse falls between other pclk edges
+    sc.idle(400)
+    sc.coef_sweep(2 * 32 + 31, coefficients.word(6, 2, sc.taps, UPPER))
--- a/tests/cases/reset_apb.py
+++ b/tests/cases/reset_apb.py
@@ -64,3 +64,10 @@
 
     sc.idle(600)
     sc.read_status(0x07, errors=1)
+
+    # presetn for three pclk cycles from every clk cycle between the setup edge of an accepted
+    # COEF_CMD and just after its response. The command is carried out at most once, and
+    # COEF_ADDR and COEF_DATA read 0 after the reset.
+    sc.idle(400)
+    sc.coef_sweep(6 * 32 + 30, coefficients.word(6, 1, sc.taps, 0x0F1E2D3C), kinds=('write', 'read'),
+                  lengths=(3,), apb=True)
--- a/tests/cases/reset_clk.py
+++ b/tests/cases/reset_clk.py
@@ -2,6 +2,8 @@
 
 from scenario import CTRL, ERRCNT, STATUS, Medium
 
+import coefficients
+
 SEED = 505
 OPTIONS = dict(channel=4)
 
@@ -71,3 +73,9 @@
         sc.read(STATUS, at=start)
         sc.clk_reset(1, at=start + offset)
         sc.settle()
+
+    # COEF_CMD against rst_n, low from every clk cycle between the setup edge and just after
+    # the response, for four pclk cycles and for one clk cycle. The commands are an accepted
+    # write and read, and writes refused while RUNNING or while BUSY.
+    sc.idle(400)
+    sc.coef_sweep(2 * 32 + 31, coefficients.word(6, 1, sc.taps, 0x3C96A5F0), pp=4)
