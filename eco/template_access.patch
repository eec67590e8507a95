--- a/tests/template_access_tb.sv
+++ b/tests/template_access_tb.sv
@@ -19,12 +19,13 @@
   localparam logic [11:0] ADDR_STATUS = 12'h008;
   localparam logic [11:0] ADDR_THRESHOLD = 12'h00C;
   localparam logic [11:0] ADDR_AMP_SHIFT = 12'h010;
+  localparam logic [11:0] ADDR_LINE_STATS = 12'h014;
   localparam logic [11:0] ADDR_TPL_ADDR = 12'h020;
   localparam logic [11:0] ADDR_TPL_WDATA_LO = 12'h024;
   localparam logic [11:0] ADDR_TPL_WDATA_HI = 12'h028;
   localparam logic [11:0] ADDR_TPL_RDATA_LO = 12'h02C;
   localparam logic [11:0] ADDR_TPL_RDATA_HI = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4350_0110;
+  localparam logic [31:0] ID_VALUE = 32'h4350_0210;
 
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real DRIVE_DELAY_NS = 1.0;
@@ -183,6 +184,8 @@
   int tpl_addr_shadow = 0;
   logic [31:0] threshold = '0;
   logic [4:0] amp_shift = '0;
+  int line_valid_points = 0;
+  bit line_saturated = 1'b0;
 
   function automatic int clamp(input int value, input int low, input int high);
     if (value < low) return low;
@@ -290,6 +293,7 @@
     position = 128 * (base + peak_lag + 16) + offset;
     scaled = amp_shift > 0 ? (peak + (longint'(1) <<< (amp_shift - 1))) >>> amp_shift : peak;
     amplitude = scaled < 0 ? 0 : (scaled > 32767 ? 32767 : int'(scaled));
+    if (scaled > 32767) line_saturated = 1'b1;
     valid = !window_edge && peak >= longint'({32'h0, threshold});
     return {point == POINTS - 1, valid, 15'(amplitude), 16'(position)};
   endfunction
@@ -431,6 +435,7 @@
         logic [32:0] word = expected_result(p);
         expected_words.push_back(word);
         expected_points.push_back(p);
+        line_valid_points += int'(word[31]);
         if (line_number == 0) first_line_words[p] = word;
         else if (word !== first_line_words[p]) results_changed++;
       end
@@ -531,6 +536,8 @@
     int outputs_before = results_checked;
     int waited = 0;
     input_stalls = 0;
+    line_valid_points = 0;
+    line_saturated = 1'b0;
     fork
       send_line();
       if (busy) begin
@@ -552,6 +559,8 @@
                                          input_stalls));
     if (line_sync_count != line_number + 1)
       fail($sformatf("line %0d: %0d line_sync pulses after %0d lines", line_number, line_sync_count, line_number + 1));
+    apb_check(ADDR_LINE_STATS, {8'(line_number + 1), 8'h00, 8'd128, 8'(line_valid_points)}, 32'hFFFF_FFFF,
+              $sformatf("line %0d, LINE_STATS", line_number));
     $display("line %0d %s: %0d results checked, %0d template operations so far, %0d results changed by rewrites",
              line_number, busy ? "with template traffic" : "quiet", results_checked - outputs_before, operations,
              results_changed);
@@ -570,8 +579,13 @@
       apb_read(ADDR_STATUS, status);
       if (!status[8]) break;
     end
-    if (status[8] !== 1'b0 || status[1:0] !== 2'b00)
-      fail($sformatf("%s: STATUS reads %h, expected BUSY, LINE_ABORT and FRAME_ERROR clear", what, status));
+    if (status[8] !== 1'b0 || status[2:0] !== {line_saturated, 2'b00})
+      fail($sformatf("%s: STATUS reads %h, expected BUSY, LINE_ABORT and FRAME_ERROR clear, AMP_SATURATED %b", what,
+                     status, line_saturated));
+    if (status[2]) begin
+      apb_write(ADDR_STATUS, 32'h4);
+      apb_check(ADDR_STATUS, 32'h0, 32'h107, {what, ", STATUS after clearing AMP_SATURATED"});
+    end
   endtask
 
   // Main sequence
@@ -601,6 +615,8 @@
     presetn = 1'b1;
     repeat (10) @(posedge pclk);
     apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "after reset, ID");
+    apb_check(ADDR_STATUS, 32'h0, 32'h107, "after reset, STATUS");
+    apb_check(ADDR_LINE_STATS, 32'h0, 32'hFFFF_FFFF, "after reset, LINE_STATS");
 
     // Templates of the line's points
     for (int t = 0; t < TEMPLATES; t++) begin
