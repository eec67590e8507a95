diff -ruN a/rtl/charlock_cpe.sv b/rtl/charlock_cpe.sv
--- a/rtl/charlock_cpe.sv
+++ b/rtl/charlock_cpe.sv
@@ -112,6 +112,8 @@
   logic        st_frame_error;
   logic        st_line_abort;
   logic        st_busy;
+  logic        st_amp_saturated;
+  logic [31:0] st_line_stats;
 
   cpe_regs #(
     .LANES (LANES)
@@ -139,7 +141,9 @@
     .tpl_rdata      (tpl_rdata),
     .st_frame_error (st_frame_error),
     .st_line_abort  (st_line_abort),
-    .st_busy        (st_busy)
+    .st_busy        (st_busy),
+    .st_amp_saturated (st_amp_saturated),
+    .st_line_stats  (st_line_stats)
   );
 
   // Input stage and spectrum buffers
@@ -400,7 +404,8 @@
     .result_valid    (result_valid),
     .result_word     (result_word),
     .result_last     (result_last),
-    .result_slot     (result_slot)
+    .result_slot     (result_slot),
+    .result_saturated (st_amp_saturated)
   );
 
   cpe_output u_output (
@@ -423,6 +428,17 @@
     .line_sync     (line_sync)
   );
 
+  cpe_line_stats u_line_stats (
+    .clk        (clk),
+    .rst_n      (core_rst_n),
+    .scan_en    (scan_en),
+    .word_valid (m_axis_tvalid),
+    .word_ready (m_axis_tready),
+    .word_last  (m_axis_tlast),
+    .word_data  (m_axis_tdata),
+    .line_stats (st_line_stats)
+  );
+
 endmodule
 
 `default_nettype wire
diff -ruN a/rtl/cpe_line_stats.sv b/rtl/cpe_line_stats.sv
--- a/rtl/cpe_line_stats.sv
+++ b/rtl/cpe_line_stats.sv
@@ -0,0 +1,89 @@
+// Line statistics of the result port. We count the accepted words of the line in progress and, with the word that
+// carries m_axis_tlast, load the line's point count, valid count, abort flag and line number into one register for
+// the register file. The running counts load on the accepted handshake, so they take the ungated clock with an
+// enable in logic; the line register loads once a line and takes a clock gate.
+`default_nettype none
+
+module cpe_line_stats (
+  input  wire logic        clk,
+  input  wire logic        rst_n,
+  input  wire logic        scan_en,
+
+  input  wire logic        word_valid,
+  input  wire logic        word_ready,
+  input  wire logic        word_last,
+  input  wire logic [31:0] word_data,
+
+  output logic      [31:0] line_stats
+);
+
+  logic accept;
+  logic line_end;
+  logic word_is_point;
+  logic word_point_valid;
+
+  // The line-abort word is the only word of value zero
+  assign accept = word_valid & word_ready;
+  assign line_end = accept & word_last;
+  assign word_is_point = |word_data;
+  assign word_point_valid = word_data[31];
+
+  // Running counts of the line in progress
+  // m_axis_tready comes late from the port, so it only selects the next counts, which are formed from registers.
+  logic [6:0] point_count_q;
+  logic [6:0] valid_count_q;
+  logic [6:0] point_count_next;
+  logic [6:0] valid_count_next;
+
+  assign point_count_next = word_last ? 7'd0 : point_count_q + 7'd1;
+  assign valid_count_next = word_last ? 7'd0 : valid_count_q + 7'(word_point_valid);
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      point_count_q <= '0;
+      valid_count_q <= '0;
+    end else if (accept) begin
+      point_count_q <= point_count_next;
+      valid_count_q <= valid_count_next;
+    end
+  end
+
+  // Statistics of the last line ended
+  logic       stats_clk;
+  logic [7:0] valid_points_q;
+  logic [7:0] points_q;
+  logic       aborted_q;
+  logic [7:0] lines_q;
+
+  cpe_clock_gate u_stats_gate (
+    .clk       (clk),
+    .enable    (line_end),
+    .scan_en   (scan_en),
+    .gated_clk (stats_clk)
+  );
+
+  always_ff @(posedge stats_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      valid_points_q <= '0;
+      points_q <= '0;
+      aborted_q <= 1'b0;
+      lines_q <= '0;
+    end else begin
+      valid_points_q <= 8'(valid_count_q) + 8'(word_point_valid);
+      points_q <= 8'(point_count_q) + 8'(word_is_point);
+      aborted_q <= ~word_is_point;
+      lines_q <= lines_q + 8'd1;
+    end
+  end
+
+  assign line_stats = {lines_q, 7'b0, aborted_q, points_q, valid_points_q};
+
+  // A line has at most 127 words before its last
+  a_count_range: assert property (
+    @(posedge clk) disable iff (!rst_n)
+    accept && !word_last |-> point_count_q != 7'd127
+  );
+
+endmodule
+
+`default_nettype wire
diff -ruN a/rtl/cpe_peak.sv b/rtl/cpe_peak.sv
--- a/rtl/cpe_peak.sv
+++ b/rtl/cpe_peak.sv
@@ -26,7 +26,8 @@
   output logic                           result_valid,
   output logic      [31:0]               result_word,
   output logic                           result_last,
-  output logic      [1:0]                result_slot
+  output logic      [1:0]                result_slot,
+  output logic                           result_saturated
 );
 
   localparam int SUM_WIDTH = 34;
@@ -317,10 +318,14 @@
   assign amp_scaled = peak_doubled >>> amp_shift_q;
   assign amp_rounded = {1'b0, amp_scaled[15:1]} + 16'(amp_scaled[0]);
 
+  logic                      amp_clamped_high;
+
+  assign amp_clamped_high = !amp_scaled[SUM_WIDTH] && ((|amp_scaled[SUM_WIDTH-1:16]) || amp_rounded[15]);
+
   always_comb begin
     if (amp_scaled[SUM_WIDTH]) begin
       amplitude = '0;
-    end else if ((|amp_scaled[SUM_WIDTH-1:16]) || amp_rounded[15]) begin
+    end else if (amp_clamped_high) begin
       amplitude = 15'h7fff;
     end else begin
       amplitude = amp_rounded[14:0];
@@ -349,15 +354,21 @@
     result_slot <= slot_q;
   end
 
+  // The saturation pulse comes with result_valid and needs no gate, since it is loaded every cycle
+  logic amp_saturated_q;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       result_valid_q <= 1'b0;
+      amp_saturated_q <= 1'b0;
     end else begin
       result_valid_q <= quotient_valid;
+      amp_saturated_q <= quotient_valid & amp_clamped_high;
     end
   end
 
   assign result_valid = result_valid_q;
+  assign result_saturated = amp_saturated_q;
 
   // Rules
   // The scan reads the lane sums for four cycles, and the peak, its neighbours and the
diff -ruN a/rtl/cpe_regs.sv b/rtl/cpe_regs.sv
--- a/rtl/cpe_regs.sv
+++ b/rtl/cpe_regs.sv
@@ -34,7 +34,9 @@
 
   input  wire logic        st_frame_error,
   input  wire logic        st_line_abort,
-  input  wire logic        st_busy
+  input  wire logic        st_busy,
+  input  wire logic        st_amp_saturated,
+  input  wire logic [31:0] st_line_stats
 );
 
   // Word addresses
@@ -43,13 +45,14 @@
   localparam logic [11:2] ADDR_STATUS = 10'h002;
   localparam logic [11:2] ADDR_THRESHOLD = 10'h003;
   localparam logic [11:2] ADDR_AMP_SHIFT = 10'h004;
+  localparam logic [11:2] ADDR_LINE_STATS = 10'h005;
   localparam logic [11:2] ADDR_TPL_ADDR = 10'h008;
   localparam logic [11:2] ADDR_TPL_WDATA_LO = 10'h009;
   localparam logic [11:2] ADDR_TPL_WDATA_HI = 10'h00A;
   localparam logic [11:2] ADDR_TPL_RDATA_LO = 10'h00B;
   localparam logic [11:2] ADDR_TPL_RDATA_HI = 10'h00C;
 
-  localparam logic [31:0] ID_VALUE = {16'h4350, 8'h01, 8'(LANES)};
+  localparam logic [31:0] ID_VALUE = {16'h4350, 8'h02, 8'(LANES)};
 
   typedef enum logic [1:0] {
     REGS_IDLE,
@@ -91,6 +94,7 @@
 
   logic        frame_error_flag;
   logic        line_abort_flag;
+  logic        amp_saturated_flag;
   logic [10:0] template_address;
   logic [31:0] wdata_low;
   logic [31:0] rdata_high;
@@ -168,9 +172,10 @@
     case (access_address)
       ADDR_ID: read_data = ID_VALUE;
       ADDR_CTRL: read_data = {31'b0, cfg_enable};
-      ADDR_STATUS: read_data = {23'b0, st_busy, 6'b0, line_abort_flag, frame_error_flag};
+      ADDR_STATUS: read_data = {23'b0, st_busy, 5'b0, amp_saturated_flag, line_abort_flag, frame_error_flag};
       ADDR_THRESHOLD: read_data = cfg_threshold;
       ADDR_AMP_SHIFT: read_data = {27'b0, cfg_amp_shift};
+      ADDR_LINE_STATS: read_data = st_line_stats;
       ADDR_TPL_ADDR: read_data = {21'b0, template_address};
       ADDR_TPL_WDATA_LO: read_data = wdata_low;
       ADDR_TPL_WDATA_HI: read_data = '0;
@@ -259,9 +264,11 @@
     if (!core_rst_n) begin
       frame_error_flag <= 1'b0;
       line_abort_flag <= 1'b0;
+      amp_saturated_flag <= 1'b0;
     end else begin
       frame_error_flag <= (frame_error_flag & ~(write_status & access_wdata[0])) | st_frame_error;
       line_abort_flag <= (line_abort_flag & ~(write_status & access_wdata[1])) | st_line_abort;
+      amp_saturated_flag <= (amp_saturated_flag & ~(write_status & access_wdata[2])) | st_amp_saturated;
     end
   end
 
