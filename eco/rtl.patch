--- a/rtl/cpe_spare_group.sv
+++ b/rtl/cpe_spare_group.sv
@@ -2,10 +2,21 @@
 // Every input is tied to the level at which the cell leaks least in the typical Liberty and cannot toggle, and
 // every output is left open. The gate's enable and test enable are tied low, so the flops never see an edge, and
 // their reset is held, so they hold 0. A change that takes a flop moves the gate's ties as well.
+//
+// Release 1.5 takes flop 0 of two groups (TAKE_FLOP_0). The clock tree's leaf that fed the group's gate then
+// clocks the flop itself, the flop takes the core reset and its data from the ports, and the gate's clock input
+// moves to the group's first tie-low, so the gate and flop 1 stay off as spares. The other cells stay as they
+// are here; the gates that the change wires up in the layout are combinational and are described as RTL where
+// their function belongs.
 `default_nettype none
 
-module cpe_spare_group (
-  input  wire logic clk
+module cpe_spare_group #(
+  parameter bit TAKE_FLOP_0 = 1'b0
+) (
+  input  wire logic clk,
+  input  wire logic rst_n,
+  input  wire logic flop_d,
+  output logic      flop_q
 );
 
   // Tie cells, at most eight pins each
@@ -22,22 +33,26 @@
   logic spare_clk;
 
   sg13g2_slgcp_1 u_gate (
-    .CLK  (clk),
+    .CLK  (TAKE_FLOP_0 ? low[0] : clk),
     .GATE (low[0]),
     .SCE  (low[0]),
     .GCLK (spare_clk)
   );
 
   /* verilator lint_off PINCONNECTEMPTY */
+  logic flop_0_q;
+
   sg13g2_sdfrbpq_1 u_flop_0 (
-    .CLK     (spare_clk),
-    .D       (low[0]),
+    .CLK     (TAKE_FLOP_0 ? clk : spare_clk),
+    .D       (TAKE_FLOP_0 ? flop_d : low[0]),
     .SCD     (low[0]),
     .SCE     (low[0]),
-    .RESET_B (low[0]),
-    .Q       ()
+    .RESET_B (TAKE_FLOP_0 ? rst_n : low[0]),
+    .Q       (flop_0_q)
   );
 
+  assign flop_q = TAKE_FLOP_0 ? flop_0_q : 1'b0;
+
   sg13g2_sdfrbpq_1 u_flop_1 (
     .CLK     (spare_clk),
     .D       (low[1]),
--- a/rtl/cpe_peak.sv
+++ b/rtl/cpe_peak.sv
@@ -27,7 +27,8 @@
   output logic      [31:0]               result_word,
   output logic                           result_last,
   output logic      [1:0]                result_slot,
-  output logic                           result_saturated
+  output logic                           result_saturated,
+  output logic                           result_edge_peak
 );
 
   localparam int SUM_WIDTH = 34;
@@ -370,6 +371,11 @@
   assign result_valid = result_valid_q;
   assign result_saturated = amp_saturated_q;
 
+  // Edge peak event: the point now formed reaches the threshold, but its largest lag lies at an edge of the lag
+  // window, so it leaves with the valid bit clear. The register behind it is a spare flop in the top, so that it
+  // comes with result_valid as the saturation pulse does.
+  assign result_edge_peak = quotient_valid & window_edge & above_threshold;
+
   // Rules
   // The scan reads the lane sums for four cycles, and the peak, its neighbours and the
   // configuration are held from the last merge until the result word is formed in
--- a/rtl/cpe_regs.sv
+++ b/rtl/cpe_regs.sv
@@ -36,7 +36,13 @@
   input  wire logic        st_line_abort,
   input  wire logic        st_busy,
   input  wire logic        st_amp_saturated,
-  input  wire logic [31:0] st_line_stats
+  input  wire logic [31:0] st_line_stats,
+
+  // STATUS.EDGE_PEAK: the event pulse from the peak stage's register, the flag's register (a spare flop in the
+  // top) and its next state
+  input  wire logic        st_edge_peak,
+  input  wire logic        edge_peak_flag,
+  output logic             edge_peak_next
 );
 
   // Word addresses
@@ -53,7 +59,7 @@
   localparam logic [11:2] ADDR_TPL_RDATA_HI = 10'h00C;
 
   localparam logic [15:0] ID_DEVICE = 16'h4350;
-  localparam logic [7:0] ID_VERSION = 8'h02;
+  localparam logic [7:0] ID_VERSION = 8'h03;
 
   typedef enum logic [1:0] {
     REGS_IDLE,
@@ -182,7 +188,8 @@
     case (access_address)
       ADDR_ID: read_data = {ID_DEVICE, version, 8'(LANES)};
       ADDR_CTRL: read_data = {31'b0, cfg_enable};
-      ADDR_STATUS: read_data = {23'b0, st_busy, 5'b0, amp_saturated_flag, line_abort_flag, frame_error_flag};
+      ADDR_STATUS: read_data = {23'b0, st_busy, 4'b0, edge_peak_flag, amp_saturated_flag, line_abort_flag,
+                                frame_error_flag};
       ADDR_THRESHOLD: read_data = cfg_threshold;
       ADDR_AMP_SHIFT: read_data = {27'b0, cfg_amp_shift};
       ADDR_LINE_STATS: read_data = st_line_stats;
@@ -282,6 +289,10 @@
     end
   end
 
+  // EDGE_PEAK follows the same rules. Its register is a spare flop outside this unit, with the core reset, so
+  // only its set, clear and hold terms are here.
+  assign edge_peak_next = (edge_peak_flag & ~(write_status & access_wdata[3])) | st_edge_peak;
+
   // Template address and read-back
   logic template_address_clk;
   logic rdata_high_clk;
--- a/rtl/charlock_cpe.sv
+++ b/rtl/charlock_cpe.sv
@@ -114,6 +114,10 @@
   logic        st_busy;
   logic        st_amp_saturated;
   logic [31:0] st_line_stats;
+  logic        st_edge_peak;
+  logic        edge_peak_flag;
+  logic        edge_peak_next;
+  logic        result_edge_peak;
 
   cpe_regs #(
     .LANES (LANES)
@@ -143,7 +147,10 @@
     .st_line_abort  (st_line_abort),
     .st_busy        (st_busy),
     .st_amp_saturated (st_amp_saturated),
-    .st_line_stats  (st_line_stats)
+    .st_line_stats  (st_line_stats),
+    .st_edge_peak   (st_edge_peak),
+    .edge_peak_flag (edge_peak_flag),
+    .edge_peak_next (edge_peak_next)
   );
 
   // Input stage and spectrum buffers
@@ -405,7 +412,8 @@
     .result_word     (result_word),
     .result_last     (result_last),
     .result_slot     (result_slot),
-    .result_saturated (st_amp_saturated)
+    .result_saturated (st_amp_saturated),
+    .result_edge_peak (result_edge_peak)
   );
 
   cpe_output u_output (
@@ -439,12 +447,33 @@
     .line_stats (st_line_stats)
   );
 
-  // Spare cells for metal-only changes, placed among the control logic by the flow
+  // Spare cells for metal-only changes, placed among the control logic by the flow. Release 1.5 takes flop 0 of
+  // the group by the peak stage for the edge peak event's register, and of the group by the register file's
+  // status flags for STATUS.EDGE_PEAK.
   localparam int SPARE_GROUPS = 12;
+  localparam int EDGE_EVENT_GROUP = 10;
+  localparam int EDGE_FLAG_GROUP = 2;
+
+  logic [SPARE_GROUPS-1:0] spare_d;
+  logic [SPARE_GROUPS-1:0] spare_q;
+
+  always_comb begin
+    spare_d = '0;
+    spare_d[EDGE_EVENT_GROUP] = result_edge_peak;
+    spare_d[EDGE_FLAG_GROUP] = edge_peak_next;
+  end
+
+  assign st_edge_peak = spare_q[EDGE_EVENT_GROUP];
+  assign edge_peak_flag = spare_q[EDGE_FLAG_GROUP];
 
   for (genvar g = 0; g < SPARE_GROUPS; g++) begin : g_spare
-    cpe_spare_group u_group (
-      .clk (clk)
+    cpe_spare_group #(
+      .TAKE_FLOP_0 (g == EDGE_EVENT_GROUP || g == EDGE_FLAG_GROUP)
+    ) u_group (
+      .clk    (clk),
+      .rst_n  (core_rst_n),
+      .flop_d (spare_d[g]),
+      .flop_q (spare_q[g])
     );
   end
 
