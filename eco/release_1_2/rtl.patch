--- a/rtl/apb_clk_side.sv
+++ b/rtl/apb_clk_side.sv
@@ -4,7 +4,8 @@
 // pclk half while the request is up, and we capture them once the
 // synchronized request is seen, so every word that crosses is qualified by
 // that synchronizer. The answer is held in the same way until the request
-// falls.
+// falls, also through an rst_n reset, and a request that is still up in reset
+// is answered at once, as refused unless its command was carried out.
 module apb_clk_side (
   input  logic         clk,
   input  logic         rst_n,
@@ -46,7 +47,7 @@
   localparam logic [2:0] COMMAND_COEF_READ = 3'd3;
   localparam logic [2:0] COMMAND_COEF_WRITE = 3'd4;
 
-  logic request_seen;
+  logic request_seen, request_new;
 
   sync_cell u_request_sync (
     .clk (clk),
@@ -54,6 +55,8 @@
     .q   (request_seen)
   );
 
+  assign request_new = request_seen && !acknowledge;
+
   // The busy level of the datapath reaches us from registers a cycle or two
   // apart, so we stretch it to close the gap between the locator letting go
   // and the later units taking over.
@@ -116,8 +119,6 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       state <= IDLE;
-      acknowledge <= 1'b0;
-      answer_error <= 1'b0;
       coef_req <= 1'b0;
       reload <= 1'b1;
       cfg_enable <= 1'b0;
@@ -128,9 +129,8 @@
 
       case (state)
         IDLE: begin
-          if (request_seen) begin
+          if (request_new) begin
             state <= EXECUTE;
-            answer_error <= 1'b0;
           end
         end
 
@@ -144,9 +144,7 @@
               reload <= 1'b0;
             end
             COMMAND_COEF_READ, COMMAND_COEF_WRITE: begin
-              if (cfg_enable || busy_recent) begin
-                answer_error <= 1'b1;
-              end else begin
+              if (!cfg_enable && !busy_recent) begin
                 coef_req <= 1'b1;
                 state <= COEF_WAIT;
               end
@@ -161,14 +159,9 @@
           end
         end
 
-        // Raise the acknowledge only while the request still stands. After a
-        // pclk reset the request has already fallen, and an acknowledge here
-        // could be taken for the answer to the next request.
         ANSWER: begin
-          acknowledge <= request_seen;
-          if (!request_seen) begin
+          if (!request_new) begin
             state <= IDLE;
-            acknowledge <= 1'b0;
           end
         end
 
@@ -177,13 +170,38 @@
     end
   end
 
+  // Answer, held through rst_n until the request falls
+  // The acknowledge rises only while the request still stands, because after a
+  // pclk reset an acknowledge could be taken for the answer to the next
+  // request. In reset it rises at once, so that no transfer waits for the
+  // reset to end. answer_error means that the command was not carried out. It
+  // is set when a request is taken and cleared at the edge at which the
+  // command takes effect, which for a coefficient write is the SRAM's write
+  // edge and for a read the edge that captures the word. Only the two
+  // coefficient commands reach COEF_WAIT, and bit 0 of the command tells them
+  // apart, so that this logic fits the spare cells of a metal-only change.
+  logic command_done;
+
+  assign command_done = (state == EXECUTE && command != COMMAND_COEF_READ && command != COMMAND_COEF_WRITE) ||
+                        (state == COEF_WAIT && (!command[0] || coef_done));
+
+  always_ff @(posedge clk) begin
+    acknowledge <= request_seen && (acknowledge || !rst_n || state == ANSWER);
+
+    if (state == IDLE && request_new) begin
+      answer_error <= 1'b1;
+    end else if (command_done) begin
+      answer_error <= 1'b0;
+    end
+  end
+
   // Captured request and held answer
   // The coefficient word is taken with every request. During a configuration
   // push the pclk half may be writing COEF_DATA, so the copy can be caught
   // mid-change, but only coefficient commands ever use it.
 
   always_ff @(posedge clk) begin
-    if (state == IDLE && request_seen) begin
+    if (state == IDLE && request_new) begin
       command <= request_command;
       command_data <= request_data;
       answer_coef <= request_coef;
--- a/rtl/apb_pclk_side.sv
+++ b/rtl/apb_pclk_side.sv
@@ -128,13 +128,17 @@
 
   assign local_done = access && !push_at_start && !setup_needs_clk;
   assign handshake_done = access && transfer_done;
-  assign reset_error = access && !push_at_start && setup_needs_clk && !clk_running && !transfer_done;
+  assign reset_error = access && !push_at_start && setup_needs_clk && !clk_running && !transfer_owned &&
+                       !transfer_done;
 
   assign start_push = state == IDLE && clk_running && (push_at_start || push_wanted);
   assign start_transfer = state == IDLE && clk_running && !push_at_start && !push_wanted &&
                           access && setup_needs_clk && !transfer_owned && !transfer_done;
-  assign answer_arrives = state == WAIT_ANSWER && clk_running && acknowledge_seen;
-  assign abandon = state == WAIT_ANSWER && !clk_running;
+  // A transfer that was issued ends only on its answer, which the clk half
+  // gives also in reset. A push is abandoned when the clk domain goes into
+  // reset, since the reload request will ask for it again.
+  assign answer_arrives = state == WAIT_ANSWER && (clk_running || transfer_owned) && acknowledge_seen;
+  assign abandon = state == WAIT_ANSWER && !clk_running && !transfer_owned;
 
   always_ff @(posedge pclk) begin
     if (!presetn) begin
@@ -283,9 +287,11 @@
       if (answer_arrives) begin
         case (request_command)
           COMMAND_CONFIG: begin
-            ctrl_enable <= request_data[0];
-            ctrl_channel <= request_data[3:1];
-            shift <= request_data[19:4];
+            if (!answer_error) begin
+              ctrl_enable <= request_data[0];
+              ctrl_channel <= request_data[3:1];
+              shift <= request_data[19:4];
+            end
           end
           COMMAND_COEF_READ, COMMAND_COEF_WRITE: begin
             if (!answer_error) begin
