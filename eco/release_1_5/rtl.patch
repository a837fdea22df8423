diff --git a/rtl/haarlem_ce.sv b/rtl/haarlem_ce.sv
index e6c6de2..a201bb3 100644
--- a/rtl/haarlem_ce.sv
+++ b/rtl/haarlem_ce.sv
@@ -149,6 +149,7 @@ module haarlem_ce #(
   logic [1:0]  sym_type;
   logic [12:0] sym_p_last;
   logic [15:0] sym_shift;
+  logic [2:0]  sym_channel;
 
   pilot_locator u_locator (
     .clk             (clk),
@@ -188,6 +189,7 @@ module haarlem_ce #(
     .sym_p_last      (sym_p_last),
     .sym_ext_off     (sym_ext_off),
     .sym_shift       (sym_shift),
+    .sym_channel     (sym_channel),
     .loc_err_event   (loc_err_event),
     .loc_reject      (loc_reject),
     .loc_open        (loc_open)
@@ -217,6 +219,7 @@ module haarlem_ce #(
     .clk               (clk),
     .rst_n             (clk_rst_n),
     .cfg_enable        (cfg_enable),
+    .cfg_channel       (cfg_channel),
     .loc_valid         (loc_valid),
     .loc_sos           (loc_sos),
     .loc_eos           (loc_eos),
@@ -239,6 +242,7 @@ module haarlem_ce #(
     .sym_miso          (sym_miso),
     .sym_p_last        (sym_p_last),
     .sym_ext_off       (sym_ext_off),
+    .sym_channel       (sym_channel),
     .grid_start        (grid_start),
     .grid_tag          (grid_tag),
     .grid_fresh        (grid_fresh),
diff --git a/rtl/pilot_locator.sv b/rtl/pilot_locator.sv
index 2f0f748..f020ddd 100644
--- a/rtl/pilot_locator.sv
+++ b/rtl/pilot_locator.sv
@@ -49,6 +49,7 @@ module pilot_locator
   output logic [12:0] sym_p_last,
   output logic [3:0]  sym_ext_off,
   output logic [15:0] sym_shift,
+  output logic [2:0]  sym_channel,
 
   output logic        loc_err_event,
   output logic        loc_reject,
@@ -129,6 +130,20 @@ module pilot_locator
     endcase
   endfunction
 
+  // Reference register at bus carrier 0: the sequence runs in the extended
+  // numbering, so in normal carrier mode it starts K_ext carriers on
+  function automatic logic [10:0] prbs_start_of(input logic [2:0] fft, input logic ext);
+    if (ext) begin
+      return 11'h7ff;
+    end
+    case (fft)
+      3'd3:    return 11'h7f6;
+      3'd4:    return 11'h45c;
+      3'd5:    return 11'h5ef;
+      default: return 11'h7ff;
+    endcase
+  endfunction
+
   function automatic logic header_valid(input logic [18:0] header);
     logic [2:0] fft;
     logic       ext;
@@ -216,13 +231,13 @@ module pilot_locator
   assign match_open = s2_valid && s2_channel == open_channel;
   assign match_config = s2_valid && s2_channel == cfg_channel;
 
-  assign truncate = open && match_open && s2_sos;
+  assign truncate = open && s2_sos && (match_open || match_config);
   assign gap = open && !match_open;
   assign carrier_in_symbol = open && match_open && !s2_sos;
 
-  // A start on the configured channel while a symbol of another channel is
-  // open is only a gap of the open symbol. It is neither taken nor rejected.
-  assign start = match_config && s2_sos && (!open || match_open);
+  // A start on the configured channel also ends an open symbol of another
+  // channel, whose gap has already counted its error.
+  assign start = match_config && s2_sos;
   assign accept = start && cfg_enable;
   assign reject = start && !cfg_enable;
 
@@ -321,7 +336,7 @@ module pilot_locator
 
   assign phase_now = s3_sos ? 5'd0 : phase_count;
   assign bearing_now = s3_sos ? 13'd0 : bearing_count;
-  assign prbs_now = s3_sos ? 11'h7ff : prbs;
+  assign prbs_now = s3_sos ? prbs_start_of(s3_header[HDR_FFT_LSB +: 3], s3_header[HDR_EXT]) : prbs;
   assign last_phase = !s3_sos && at_last_phase;
   assign phase_next = last_phase ? 5'd0 : phase_now + 5'd1;
 
@@ -368,7 +383,7 @@ module pilot_locator
       loc_pilot <= s3_pilot;
       loc_err_event <= s3_event;
       loc_reject <= s3_reject;
-      loc_open <= open || s3_valid || loc_valid;
+      loc_open <= (open && !open_errored) || s3_valid || loc_valid;
     end
     loc_index <= s3_index;
     loc_q <= bearing_now;
@@ -389,6 +404,7 @@ module pilot_locator
     sym_p_last <= s3_p_last;
     sym_ext_off <= s3_ext_off;
     sym_shift <= s3_shift;
+    sym_channel <= open_channel;
   end
 
 endmodule
diff --git a/rtl/time_interpolator.sv b/rtl/time_interpolator.sv
index abcd5dc..3562b25 100644
--- a/rtl/time_interpolator.sv
+++ b/rtl/time_interpolator.sv
@@ -11,6 +11,7 @@ module time_interpolator
   input  logic        clk,
   input  logic        rst_n,
   input  logic        cfg_enable,
+  input  logic [2:0]  cfg_channel,
 
   input  logic        loc_valid,
   input  logic        loc_sos,
@@ -35,6 +36,7 @@ module time_interpolator
   input  logic        sym_miso,
   input  logic [12:0] sym_p_last,
   input  logic [3:0]  sym_ext_off,
+  input  logic [2:0]  sym_channel,
 
   output logic        grid_start,
   output logic [7:0]  grid_tag,
@@ -94,6 +96,7 @@ module time_interpolator
   logic [3:0]  in_phase;
   logic [1:0]  in_type;
   logic [12:0] in_p_last;
+  logic [2:0]  in_channel;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -130,6 +133,7 @@ module time_interpolator
     in_frame_start <= sym_frame_start;
     in_miso <= sym_miso;
     in_p_last <= sym_p_last;
+    in_channel <= sym_channel;
   end
 
   // Fresh decision
@@ -137,25 +141,28 @@ module time_interpolator
   // start cut short, so it sets INV before the decision.
 
   logic       stale, enable_last, frame_seen;
+  logic [2:0] channel_last;
   logic [7:0] next_count;
   logic [2:0] grid_fft, grid_pp;
   logic       grid_ext, grid_miso;
+  logic [2:0] grid_channel;
   logic [3:0] last_phase;
   logic [3:0] last_count;
 
-  logic       enable_rise, stale_before, is_data, start, data_start;
+  logic       enable_rise, channel_moved, stale_before, is_data, start, data_start;
   logic       config_differs, phase_jump, fresh;
   logic [3:0] dy_mask, expected_phase;
   logic [3:0] count_step;
 
   assign enable_rise = in_enable && !enable_last;
-  assign stale_before = stale || in_err_event || in_reject || enable_rise;
+  assign channel_moved = cfg_channel != channel_last;
+  assign stale_before = stale || in_err_event || in_reject || enable_rise || channel_moved;
   assign is_data = in_type == TYPE_DATA;
   assign start = in_sos && in_hdr_ok;
   assign data_start = start && is_data;
 
-  assign config_differs = {in_fft, in_ext, in_pp, in_miso} !=
-                          {grid_fft, grid_ext, grid_pp, grid_miso};
+  assign config_differs = {in_fft, in_ext, in_pp, in_miso, in_channel} !=
+                          {grid_fft, grid_ext, grid_pp, grid_miso, grid_channel};
   assign dy_mask = in_dy - 4'd1;
   assign count_step = next_count[3:0] - last_count;
   assign expected_phase = (last_phase + count_step) & dy_mask;
@@ -166,10 +173,12 @@ module time_interpolator
     if (!rst_n) begin
       stale <= 1'b1;
       enable_last <= 1'b0;
+      channel_last <= '0;
       frame_seen <= 1'b0;
       next_count <= 8'd0;
     end else begin
       enable_last <= in_enable;
+      channel_last <= cfg_channel;
       if (data_start) begin
         stale <= 1'b0;
       end else begin
@@ -193,6 +202,7 @@ module time_interpolator
       grid_ext <= in_ext;
       grid_pp <= in_pp;
       grid_miso <= in_miso;
+      grid_channel <= in_channel;
       last_phase <= in_phase;
       last_count <= next_count[3:0];
       count_old[in_phase] <= count_new[in_phase];
