diff --git a/rtl/apb_clk_side.sv b/rtl/apb_clk_side.sv
index 9e62d6d..5ec549d 100644
--- a/rtl/apb_clk_side.sv
+++ b/rtl/apb_clk_side.sv
@@ -28,6 +28,7 @@ module apb_clk_side (
   // Datapath events
   input  logic         err_event,
   input  logic         noest_event,
+  input  logic         overflow_event,
   input  logic         busy,
 
   // Coefficient port
@@ -71,18 +72,20 @@ module apb_clk_side (
 
   // Status and error count
 
-  logic        status_error, status_noest;
+  logic        status_error, status_noest, status_overflow;
   logic [15:0] error_count;
-  logic        clear_error, clear_noest;
+  logic        clear_error, clear_noest, clear_overflow;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       status_error <= 1'b0;
       status_noest <= 1'b0;
+      status_overflow <= 1'b0;
       error_count <= '0;
     end else begin
       status_error <= err_event || (status_error && !clear_error);
       status_noest <= noest_event || (status_noest && !clear_noest);
+      status_overflow <= overflow_event || (status_overflow && !clear_overflow);
       if (err_event && error_count != 16'hffff) begin
         error_count <= error_count + 16'd1;
       end
@@ -108,6 +111,7 @@ module apb_clk_side (
 
   assign clear_error = state == EXECUTE && command == COMMAND_STATUS && command_data[0];
   assign clear_noest = state == EXECUTE && command == COMMAND_STATUS && command_data[1];
+  assign clear_overflow = state == EXECUTE && command == COMMAND_STATUS && command_data[2];
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -189,7 +193,7 @@ module apb_clk_side (
 
     if (state == EXECUTE) begin
       case (command)
-        COMMAND_STATUS: answer_word <= {11'd0, reload, busy_recent, cfg_enable, status_noest, status_error};
+        COMMAND_STATUS: answer_word <= {10'd0, status_overflow, reload, busy_recent, cfg_enable, status_noest, status_error};
         COMMAND_ERRCNT: answer_word <= error_count;
         default: ;
       endcase
diff --git a/rtl/apb_pclk_side.sv b/rtl/apb_pclk_side.sv
index 3442c22..8746add 100644
--- a/rtl/apb_pclk_side.sv
+++ b/rtl/apb_pclk_side.sv
@@ -269,7 +269,7 @@ module apb_pclk_side (
           request_data <= {apb_pwdata[15:0], ctrl_channel, ctrl_enable};
         end else if (at_status) begin
           request_command <= COMMAND_STATUS;
-          request_data <= {18'd0, apb_pwrite ? apb_pwdata[1:0] : 2'd0};
+          request_data <= {17'd0, apb_pwrite ? {apb_pwdata[5], apb_pwdata[1:0]} : 3'd0};
         end else if (at_errcnt) begin
           request_command <= COMMAND_ERRCNT;
           request_data <= '0;
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index 4cd5e2a..0860b7a 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -23,6 +23,7 @@ module apb_registers (
 
   input  logic         err_event,
   input  logic         noest_event,
+  input  logic         overflow_event,
   input  logic         busy,
 
   output logic         coef_req,
@@ -80,6 +81,7 @@ module apb_registers (
     .cfg_shift       (cfg_shift),
     .err_event       (err_event),
     .noest_event     (noest_event),
+    .overflow_event  (overflow_event),
     .busy            (busy),
     .coef_req        (coef_req),
     .coef_write      (coef_write),
diff --git a/rtl/frequency_interpolator.sv b/rtl/frequency_interpolator.sv
index a32b86e..bb14526 100644
--- a/rtl/frequency_interpolator.sv
+++ b/rtl/frequency_interpolator.sv
@@ -56,7 +56,8 @@ module frequency_interpolator
   output logic [11:0]  est_h2_i,
   output logic [11:0]  est_h2_q,
 
-  output logic         fi_busy
+  output logic         fi_busy,
+  output logic         fi_overflow
 );
 
   // Stages are counted in clk edges from the edge that samples loc_*
@@ -333,6 +334,7 @@ module frequency_interpolator
   logic [POP_WIDTH-1:0]        pop_count;
   logic [TAPS*48-1:0]          window;
   logic                        window_start, window_advance;
+  logic                        dropped;
 
   assign push = bearing(valid_at[VALUE_STAGE], carrier_at[VALUE_STAGE], address_at[VALUE_STAGE]);
   assign push_first = first(valid_at[VALUE_STAGE], carrier_at[VALUE_STAGE]);
@@ -361,9 +363,12 @@ module frequency_interpolator
     .pop_count   (pop_count),
     .head_valid  (head_valid),
     .head_tag    (head_tag),
-    .head_data   (head_data)
+    .head_data   (head_data),
+    .dropped     (dropped)
   );
 
+  assign fi_overflow = dropped;
+
   always_ff @(posedge gated_clk) begin
     if (!rst_n) begin
       window_start <= 1'b0;
@@ -390,6 +395,7 @@ module frequency_interpolator
     .head_valid  (head_valid),
     .head_tag    (head_tag),
     .head_data   (head_data),
+    .dropped     (dropped),
     .pop_count   (pop_count),
     .window      (window),
     .cut_off     (window_cut)
diff --git a/rtl/haarlem_ce.sv b/rtl/haarlem_ce.sv
index 2d4fd1c..e6c6de2 100644
--- a/rtl/haarlem_ce.sv
+++ b/rtl/haarlem_ce.sv
@@ -103,6 +103,7 @@ module haarlem_ce #(
   logic [7:0]   coef_addr;
   logic [127:0] coef_wdata, coef_rdata;
   logic         loc_err_event, td_noest, datapath_busy;
+  logic         fi_overflow;
 
   apb_registers u_registers (
     .pclk        (pclk),
@@ -124,6 +125,7 @@ module haarlem_ce #(
     .cfg_shift   (cfg_shift),
     .err_event   (loc_err_event),
     .noest_event (td_noest),
+    .overflow_event (fi_overflow),
     .busy        (datapath_busy),
     .coef_req    (coef_req),
     .coef_write  (coef_write),
@@ -393,7 +395,8 @@ module haarlem_ce #(
     .est_h1_q    (fi_h1_q),
     .est_h2_i    (fi_h2_i),
     .est_h2_q    (fi_h2_q),
-    .fi_busy     (fi_busy)
+    .fi_busy     (fi_busy),
+    .fi_overflow (fi_overflow)
   );
 
   assign {est_valid, est_sos, est_eos, est_error, est_index, est_h1_i, est_h1_q, est_h2_i, est_h2_q} =
diff --git a/rtl/pilot_queue.sv b/rtl/pilot_queue.sv
index 13d8987..3668c6e 100644
--- a/rtl/pilot_queue.sv
+++ b/rtl/pilot_queue.sv
@@ -21,7 +21,8 @@ module pilot_queue #(
   input  logic [COUNT_WIDTH-1:0]          pop_count,
   output logic [HEAD_DEPTH-1:0]           head_valid,
   output logic [HEAD_DEPTH*TAG_WIDTH-1:0] head_tag,
-  output logic [HEAD_DEPTH*WIDTH-1:0]     head_data
+  output logic [HEAD_DEPTH*WIDTH-1:0]     head_data,
+  output logic                            dropped
 );
 
   localparam int ENTRY_WIDTH = TAG_WIDTH + WIDTH;
@@ -40,11 +41,12 @@ module pilot_queue #(
   logic [COUNT_WIDTH-1:0]      remaining;
   logic                        refill;
 
-  // A full queue drops its oldest value to make room. That only happens when
-  // symbols far shorter than the latency follow each other, and it spares the
-  // symbol after them, whose values are the newest.
+  // A full queue drops its oldest value, head slot 0, to make room. That only
+  // happens when symbols far shorter than the latency follow each other, and
+  // the window flags the rest of the symbol that owned the value.
   assign evict = push && body_count == BODY_COUNT_WIDTH'(BODY_DEPTH) && pop_count == '0;
   assign taken = evict ? COUNT_WIDTH'(1) : pop_count;
+  assign dropped = evict;
 
   assign body_oldest = body[read_pointer];
   assign remaining = head_count - taken;
diff --git a/rtl/tap_window.sv b/rtl/tap_window.sv
index 5fb770a..7854905 100644
--- a/rtl/tap_window.sv
+++ b/rtl/tap_window.sv
@@ -4,7 +4,8 @@
 // in the queue when it is needed will never come for this symbol. Past the
 // last pilot-bearing carrier of the spectrum the last value is repeated, but a
 // value missing inside it was cut off by an error, and the window then stays
-// flagged as cut off until the next symbol starts.
+// flagged as cut off until the next symbol starts. A value that the queue
+// dropped flags its symbol in the same way from the next value taken.
 module tap_window #(
   parameter int TAPS = 8,
   parameter int WIDTH = 48,
@@ -23,6 +24,7 @@ module tap_window #(
   input  logic [HEAD_DEPTH-1:0]           head_valid,
   input  logic [HEAD_DEPTH*TAG_WIDTH-1:0] head_tag,
   input  logic [HEAD_DEPTH*WIDTH-1:0]     head_data,
+  input  logic                            dropped,
   output logic [COUNT_WIDTH-1:0]          pop_count,
 
   output logic [TAPS*WIDTH-1:0]           window,
@@ -39,6 +41,9 @@ module tap_window #(
   logic [TAG_WIDTH-1:0] window_tag, next_tag;
   logic                 current, missing;
   logic                 window_clk;
+  logic [TAG_WIDTH-1:0] dropped_tag;
+  logic                 dropped_valid;
+  logic                 lost;
 
   for (genvar i = 0; i <= HALF; i++) begin : g_head
     assign head_value[i] = head_data[i*WIDTH +: WIDTH];
@@ -86,6 +91,26 @@ module tap_window #(
     end
   end
 
+  // Last dropped value
+  // The queue drops its oldest entry, so every later value of that symbol
+  // comes after the gap. The tag is forgotten only once its symbol is older
+  // than the one starting, because a drop can also belong to a symbol that
+  // the window has not reached yet. These registers stay on the ungated
+  // clock, since drops happen only in cycles that pop nothing.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      dropped_valid <= 1'b0;
+      dropped_tag <= '0;
+    end else if (dropped) begin
+      dropped_valid <= 1'b1;
+      dropped_tag <= tag[0];
+    end else if (start && older(dropped_tag, next_tag)) begin
+      dropped_valid <= 1'b0;
+    end
+  end
+
+  assign lost = dropped_valid && dropped_tag == (start ? next_tag : window_tag);
+
   // Window registers
   clock_gate u_clock_gate (
     .clk_in      (clk),
@@ -111,9 +136,9 @@ module tap_window #(
     if (!rst_n) begin
       cut_off <= 1'b0;
     end else if (start) begin
-      cut_off <= in_spectrum && missing;
+      cut_off <= in_spectrum && (missing || lost);
     end else if (advance) begin
-      cut_off <= cut_off || in_spectrum && missing;
+      cut_off <= cut_off || in_spectrum && (missing || lost);
     end
   end
 
