--- a/tb/charlock_cpe_tb.sv
+++ b/tb/charlock_cpe_tb.sv
@@ -21,7 +21,7 @@
   localparam logic [11:0] ADDR_TPL_WDATA_HI = 12'h028;
   localparam logic [11:0] ADDR_TPL_RDATA_LO = 12'h02C;
   localparam logic [11:0] ADDR_TPL_RDATA_HI = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4350_0210;
+  localparam logic [31:0] ID_VALUE = 32'h4350_0310;
 
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real DRIVE_DELAY_NS = 1.0;
@@ -163,6 +163,7 @@
   logic [32:0] table_result [0:MAX_BEATS-1];
   bit table_error [0:MAX_BEATS-1];
   bit table_saturated [0:MAX_BEATS-1];
+  bit table_edge_peak [0:MAX_BEATS-1];
 
   // Template contents as last written by the bench
   logic [63:0] template_shadow [0:TEMPLATE_WORDS-1];
@@ -244,7 +245,8 @@
   // templates of the case or the templates last written by the bench
   function automatic void point_arithmetic(input int last_index, input int point, input bit from_shadow,
                                            input logic [31:0] threshold, input logic [4:0] shift,
-                                           output logic [31:0] word, output bit saturated, output int number);
+                                           output logic [31:0] word, output bit saturated, output int number,
+                                           output bit edge_peak);
     int pixels [512];
     int taps [32];
     longint correlation [64];
@@ -297,6 +299,7 @@
     saturated = scaled > 32767;
     amplitude = scaled < 0 ? 0 : (saturated ? 32767 : int'(scaled));
     valid = !window_edge && peak >= longint'({32'h0, threshold});
+    edge_peak = window_edge && peak >= longint'({32'h0, threshold});
     word = {valid, 15'(amplitude), 16'(128 * (base + peak_lag + 16) + offset)};
   endfunction
 
@@ -308,6 +311,7 @@
   logic [4:0] arithmetic_shift;
   logic [31:0] arithmetic_word;
   bit arithmetic_saturated;
+  bit arithmetic_edge_peak;
   int arithmetic_number;
   bit arithmetic_request = 1'b0;
 
@@ -315,7 +319,8 @@
     forever begin
       @(posedge arithmetic_request);
       point_arithmetic(arithmetic_index, arithmetic_point, arithmetic_from_shadow, arithmetic_threshold,
-                       arithmetic_shift, arithmetic_word, arithmetic_saturated, arithmetic_number);
+                       arithmetic_shift, arithmetic_word, arithmetic_saturated, arithmetic_number,
+                       arithmetic_edge_peak);
       arithmetic_request = 1'b0;
     end
   end
@@ -343,6 +348,37 @@
     saturated = arithmetic_saturated;
   endtask
 
+  // STATUS.EDGE_PEAK: only a point whose valid bit is clear and whose position lies at tap 16 of lag 0 or lag 63,
+  // with no offset, can have its peak at an edge of the window, so only those points are worked out again
+  function automatic int spectrum_coarse(input int last_index);
+    int maximum_index = 0;
+    logic [15:0] maximum = '0;
+    for (int w = 0; w < 128; w++) begin
+      for (int i = 0; i < 4; i++) begin
+        logic [15:0] pixel = case_beats[last_index - 127 + w][16*i +: 16];
+        if (w * 4 + i == 0 || pixel > maximum) begin
+          maximum = pixel;
+          maximum_index = w * 4 + i;
+        end
+      end
+    end
+    return maximum_index;
+  endfunction
+
+  task automatic case_point_edge_peak(input int last_index, input int point, output bit edge_peak);
+    int coarse = spectrum_coarse(last_index);
+    int base = coarse < 48 ? 0 : (coarse - 48 > 417 ? 417 : coarse - 48);
+    logic [15:0] position = table_result[last_index][15:0];
+    edge_peak = 1'b0;
+    if (table_result[last_index][31] || (position != 16'(128 * (base + 16)) && position != 16'(128 * (base + 79))))
+      return;
+    work_out_point(last_index, point, 1'b0, case_config[0], case_config[1][4:0]);
+    if (arithmetic_word !== table_result[last_index][31:0])
+      fail($sformatf("bench: case %s point %0d works out to %h, expected.hex has %h", case_name, point,
+                     arithmetic_word, table_result[last_index][31:0]));
+    edge_peak = arithmetic_edge_peak;
+  endtask
+
   function automatic bit file_exists(input string path);
     int handle = $fopen(path, "r");
     if (handle == 0) return 1'b0;
@@ -356,6 +392,7 @@
     framing_t state = '0;
     int result_index = 0;
     int frame_errors = 0;
+    int edge_peak_points = 0;
     bit error;
     bit abort;
     bit complete;
@@ -365,6 +402,7 @@
       table_complete[i] = 1'b0;
       table_error[i] = 1'b0;
       table_saturated[i] = 1'b0;
+      table_edge_peak[i] = 1'b0;
     end
     foreach (case_expected[i]) case_expected[i] = '0;
     foreach (case_counts[i]) case_counts[i] = '0;
@@ -405,6 +443,8 @@
         table_template[i] = 2 * point + spectrum_half(i);
         table_result[i] = case_expected[result_index][32:0];
         if (case_expected[result_index][30:16] == 15'h7FFF) case_point_saturated(i, point, table_saturated[i]);
+        case_point_edge_peak(i, point, table_edge_peak[i]);
+        edge_peak_points += int'(table_edge_peak[i]);
         if (case_expected[result_index][32] != (point == 127))
           fail($sformatf("case %s: expected word %0d has tlast %b for point %0d", name, result_index,
                          case_expected[result_index][32], point));
@@ -416,6 +456,7 @@
                      name, result_index, frame_errors, case_counts[1], case_counts[2]));
     $display("case %s: %0d beats, %0d results, %0d frame errors, threshold %0d, amplitude shift %0d", name,
              case_beat_count, result_index, frame_errors, case_config[0], case_config[1]);
+    $display("case %s: %0d points set EDGE_PEAK", name, edge_peak_points);
   endtask
 
   // Scratch beats for hand-made framing errors
@@ -439,6 +480,8 @@
   bit flag_line_abort = 1'b0;
   bit flag_amp_saturated = 1'b0;
   bit expected_saturated [$];
+  bit flag_edge_peak = 1'b0;
+  bit expected_edge_peak [$];
 
   // LINE_STATS from the accepted words: every value that the register has held since the run began
   int stats_points = 0;
@@ -480,10 +523,12 @@
   int source_accepted = -1;
   int discard_wait_limit = 0;
 
-  function automatic void expect_word(input logic [32:0] word, input int point, input bit saturated);
+  function automatic void expect_word(input logic [32:0] word, input int point, input bit saturated,
+                                     input bit edge_peak);
     expected_words.push_back(word);
     expected_points.push_back(point);
     expected_saturated.push_back(saturated);
+    expected_edge_peak.push_back(edge_peak);
     outputs_expected++;
   endfunction
 
@@ -517,7 +562,7 @@
     if (core_framing.open && core_framing.beat == 1) spectrum_first_cycle = cycle;
     if (error) flag_frame_error = 1'b1;
     if (abort) begin
-      expect_word({1'b1, 32'h0}, -1, 1'b0);
+      expect_word({1'b1, 32'h0}, -1, 1'b0, 1'b0);
       flag_line_abort = 1'b1;
     end
     if (complete) begin
@@ -525,7 +570,7 @@
         fail($sformatf("bench: beat %0d of case %s completes point %0d, which the case does not expect",
                        source_index, case_name, point));
       else
-        expect_word(table_result[source_index], point, table_saturated[source_index]);
+        expect_word(table_result[source_index], point, table_saturated[source_index], table_edge_peak[source_index]);
       last_complete_cycle = cycle;
       last_beat_cycles.push_back(cycle);
       first_beat_cycles.push_back(spectrum_first_cycle);
@@ -543,6 +588,7 @@
     end
     point = expected_points.pop_front();
     if (expected_saturated.pop_front()) flag_amp_saturated = 1'b1;
+    if (expected_edge_peak.pop_front()) flag_edge_peak = 1'b1;
     if (point >= 0) last_point_cycle = cycle;
     if (word !== expected_words[0])
       fail($sformatf("%s: got %h tlast %b, expected %h tlast %b",
@@ -844,7 +890,7 @@
   task automatic check_register_reset_values(input string what);
     apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID"});
     apb_check(ADDR_CTRL, 32'h0, 32'h1, {what, ", CTRL"});
-    apb_check(ADDR_STATUS, 32'h0, 32'h107, {what, ", STATUS"});
+    apb_check(ADDR_STATUS, 32'h0, 32'h10F, {what, ", STATUS"});
     apb_check(ADDR_LINE_STATS, 32'h0, 32'hFFFF_FFFF, {what, ", LINE_STATS"});
     apb_check(ADDR_THRESHOLD, 32'h0, 32'hFFFF_FFFF, {what, ", THRESHOLD"});
     apb_check(ADDR_AMP_SHIFT, 32'h0, 32'h1F, {what, ", AMP_SHIFT"});
@@ -925,6 +971,8 @@
     flag_line_abort = 1'b0;
     flag_amp_saturated = 1'b0;
     expected_saturated.delete();
+    flag_edge_peak = 1'b0;
+    expected_edge_peak.delete();
     stats_points = 0;
     stats_valid_points = 0;
     stats_lines = 0;
@@ -1003,15 +1051,16 @@
   task automatic check_flags(input string what);
     logic [31:0] status;
     apb_read(ADDR_STATUS, status);
-    if (status[2:0] !== {flag_amp_saturated, flag_line_abort, flag_frame_error})
-      fail($sformatf("%s: STATUS reads %h, expected AMP_SATURATED %b LINE_ABORT %b FRAME_ERROR %b", what, status,
-                     flag_amp_saturated, flag_line_abort, flag_frame_error));
-    if (status[2:0] != 3'b000) begin
-      apb_write(ADDR_STATUS, 32'h7);
+    if (status[3:0] !== {flag_edge_peak, flag_amp_saturated, flag_line_abort, flag_frame_error})
+      fail($sformatf("%s: STATUS reads %h, expected EDGE_PEAK %b AMP_SATURATED %b LINE_ABORT %b FRAME_ERROR %b", what,
+                     status, flag_edge_peak, flag_amp_saturated, flag_line_abort, flag_frame_error));
+    if (status[3:0] != 4'b0000) begin
+      apb_write(ADDR_STATUS, 32'hF);
       flag_frame_error = 1'b0;
       flag_line_abort = 1'b0;
       flag_amp_saturated = 1'b0;
-      apb_check(ADDR_STATUS, 32'h0, 32'h7, {what, ", after clearing the flags"});
+      flag_edge_peak = 1'b0;
+      apb_check(ADDR_STATUS, 32'h0, 32'hF, {what, ", after clearing the flags"});
     end
     check_line_stats(what);
   endtask
@@ -1219,7 +1268,7 @@
     apb_write(ADDR_STATUS, 32'h0000_0100);
     apb_write(ADDR_LINE_STATS, 32'hFFFF_FFFF);
     apb_check(ADDR_TPL_ADDR, 32'd100, 32'h7FF, "TPL_ADDR after writes to TPL_RDATA_LO and TPL_RDATA_HI");
-    apb_check(ADDR_STATUS, 32'h0, 32'h107, "STATUS after a write");
+    apb_check(ADDR_STATUS, 32'h0, 32'h10F, "STATUS after a write");
     apb_check(ADDR_LINE_STATS, 32'h0, 32'hFFFF_FFFF, "LINE_STATS after a write");
     apb_check(ADDR_TPL_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "TPL_WDATA_HI read");
     apb_check(ADDR_TPL_ADDR, 32'd100, 32'h7FF, "TPL_ADDR after a read of TPL_WDATA_HI");
@@ -1410,6 +1459,21 @@
     core_reset_event(1, 0, "reset at a second random cycle");
     check_flags("after reset events");
 
+    // A core reset at each cycle of a point's way through the MAC array and the peak stage: the reset falls 0 to
+    // 159 cycles after the last beat of a line's first spectrum. Results already accepted stand; no word may leave
+    // after the reset for a point that it cut.
+    for (int offset = 0; offset < 160; offset++) begin
+      source_send(0, 128);
+      clk_cycles(offset);
+      core_reset_pulse();
+      repeat (10) pclk_step();
+      apb_drive_time = $realtime;
+      configure(case_config[0], case_config[1]);
+      enable_input();
+      clk_cycles(300);
+    end
+    check_flags("after the reset sweep over a point");
+
     // A start of line is the first beat after the reset, and an APB write comes in the first cycle
     source_send(0, 3 * 128);
     wait_outputs(2000, "three points before a reset");
@@ -1770,13 +1834,14 @@
   // Hand-made spectra for the line statistics run: one peak of peak_value at peak_pixel, left_value just below
   // it and a low floor elsewhere. The expected word is worked out with the configuration and templates of now.
   task automatic craft_spectrum(input int first, input int point, input bit start_of_line, input int peak_pixel,
-                                input int peak_value, input int left_value, input int floor_value);
+                                input int peak_value, input int left_value, input int floor_value, input bit dark);
     for (int w = 0; w < 128; w++) begin
       logic [63:0] data;
       for (int i = 0; i < 4; i++) begin
         int index = 4 * w + i;
-        int pixel = floor_value + index % 7;
-        if (index == peak_pixel) pixel = peak_value;
+        int pixel = dark ? 0 : floor_value + index % 7;
+        if (dark) pixel = 0;
+        else if (index == peak_pixel) pixel = peak_value;
         else if (index == peak_pixel - 1) pixel = left_value;
         data[16 * i +: 16] = 16'(pixel);
       end
@@ -1790,6 +1855,7 @@
     table_template[first + 127] = arithmetic_number;
     table_result[first + 127] = {point == 127, arithmetic_word};
     table_saturated[first + 127] = arithmetic_saturated;
+    table_edge_peak[first + 127] = arithmetic_edge_peak;
   endtask
 
   // A beat that ends a line early: tlast on what would be beat 0 or beat 60
@@ -1811,6 +1877,10 @@
   int line_length [7] = '{129, 129, 257, 257, 61, 1, 129};
 
   // Point 0 of the valid lines peaks at pixel 200 and of the invalid ones at pixel 16, at the window edge
+  // The crafted line's spectrum peaks at crafted_peak_pixel; crafted_dark makes it all zero.
+  int crafted_peak_pixel = 200;
+  bit crafted_dark = 1'b0;
+
   task automatic build_lines(input int peak_value, input int left_value, input int floor_value);
     int spectrum_first [8] = '{0, 256, 512, 640, 1024, 1152, 1536, 2048};
     int spectrum_point [8] = '{0, 0, 0, 1, 0, 1, 0, 0};
@@ -1818,9 +1888,10 @@
     int spectrum_peak [8] = '{3000, 3000, 3000, 2500, 3000, 2500, 3000, 0};
     int cut_index [6] = '{128, 384, 768, 1280, 1596, 2176};
     spectrum_peak[7] = peak_value;
+    spectrum_peak_pixel[7] = crafted_peak_pixel;
     for (int i = 0; i < 8; i++)
       craft_spectrum(spectrum_first[i], spectrum_point[i], spectrum_point[i] == 0, spectrum_peak_pixel[i],
-                     spectrum_peak[i], i == 7 ? left_value : 100, i == 7 ? floor_value : 100);
+                     spectrum_peak[i], i == 7 ? left_value : 100, i == 7 ? floor_value : 100, i == 7 && crafted_dark);
     foreach (cut_index[i]) cut_beat(cut_index[i], 1'b0);
     cut_beat(line_first[LINE_ONE_BEAT], 1'b1);
   endtask
@@ -1853,6 +1924,165 @@
     fail($sformatf("%s: no word with m_axis_tlast after 2000 cycles", what));
   endtask
 
+  // STATUS.EDGE_PEAK on crafted lines: template 0 and 1 with tap 16 alone, so that a lag's correlation is the pixel
+  // that tap 16 faces. Pixel 200 peaks at lag 32, pixel 16 at lag 0 (window base 0), and pixel 496 at lag 63
+  // (window base 417, template 1 as the coarse maximum lies in the upper half).
+  task automatic edge_peak_line(input int pixel, input int peak, input bit dark, input bit sets, input string what);
+    crafted_peak_pixel = pixel;
+    crafted_dark = dark;
+    build_lines(peak, 100, 100);
+    if (table_edge_peak[line_first[LINE_CRAFTED] + 127] !== sets)
+      fail($sformatf("bench: %s works out to %h, edge peak %b", what, table_result[line_first[LINE_CRAFTED] + 127],
+                     table_edge_peak[line_first[LINE_CRAFTED] + 127]));
+    send_line(LINE_CRAFTED);
+    wait_outputs(2000, what);
+    clk_cycles(10);
+    $display("edge peak: %s, result %h", what, table_result[line_first[LINE_CRAFTED] + 127][31:0]);
+  endtask
+
+  task automatic run_edge_peak(input longint latency);
+    int outcome [$];
+    logic [31:0] data;
+    logic [31:0] status;
+    bit error;
+    bit aborted;
+
+    write_peak_template(0, 1, 0);
+    write_peak_template(1, 1, 0);
+    configure(1000, 0);
+
+    // Set at either edge, not by an interior valid point, sticky, cleared by a write of 1 alone
+    edge_peak_line(200, 3000, 1'b0, 1'b0, "interior valid point");
+    apb_check(ADDR_STATUS, 32'h0, 32'h8, "EDGE_PEAK after an interior valid point");
+    edge_peak_line(16, 3000, 1'b0, 1'b1, "point at lag 0");
+    apb_check(ADDR_STATUS, 32'h8, 32'h8, "EDGE_PEAK after a point at lag 0");
+    edge_peak_line(200, 3000, 1'b0, 1'b0, "interior valid point after an edge peak");
+    apb_check(ADDR_STATUS, 32'h8, 32'h8, "EDGE_PEAK kept over a later valid point");
+    apb_write(ADDR_TPL_WDATA_LO, 32'hF);
+    apb_check(ADDR_STATUS, 32'hB, 32'hF, "STATUS after writing 0xF to TPL_WDATA_LO");
+    apb_write(ADDR_STATUS, 32'h0);
+    apb_check(ADDR_STATUS, 32'hB, 32'hF, "EDGE_PEAK after writing 0");
+    apb_write(ADDR_STATUS, 32'h7);
+    flag_frame_error = 1'b0;
+    flag_line_abort = 1'b0;
+    flag_amp_saturated = 1'b0;
+    apb_check(ADDR_STATUS, 32'h8, 32'hF, "EDGE_PEAK after clearing the other flags");
+    apb_write(ADDR_STATUS, 32'h8);
+    flag_edge_peak = 1'b0;
+    apb_check(ADDR_STATUS, 32'h0, 32'hF, "EDGE_PEAK after writing 1 to it");
+    edge_peak_line(496, 3000, 1'b0, 1'b1, "point at lag 63");
+    apb_check(ADDR_STATUS, 32'h8, 32'h8, "EDGE_PEAK after a point at lag 63");
+    check_flags("edge peak at lag 63");
+
+    // Below the threshold at the edge, and a dark spectrum, whose lags are all equal and whose peak is at lag 0
+    configure(3001, 0);
+    edge_peak_line(16, 3000, 1'b0, 1'b0, "point at lag 0 below the threshold");
+    check_flags("edge point below the threshold");
+    configure(1000, 0);
+    edge_peak_line(16, 3000, 1'b1, 1'b0, "dark spectrum");
+    check_flags("dark spectrum");
+    configure(0, 0);
+    edge_peak_line(16, 3000, 1'b1, 1'b1, "dark spectrum at THRESHOLD 0");
+    check_flags("dark spectrum at THRESHOLD 0, which its peak of 0 reaches");
+
+    // presetn alone leaves the flag
+    configure(1000, 0);
+    edge_peak_line(16, 3000, 1'b0, 1'b1, "point at lag 0 before presetn");
+    apb_reset_pulse();
+    apb_drive_time = $realtime;
+    apb_check(ADDR_STATUS, 32'h8, 32'h8, "EDGE_PEAK after presetn alone");
+    check_flags("edge peak across presetn");
+
+    // A core reset in mid-traffic clears it, and an APB read in the first cycle after it never reads it set
+    edge_peak_line(16, 3000, 1'b0, 1'b1, "point at lag 0 before a core reset");
+    fork
+      source_send(line_first[LINE_TWO_VALID], 257);
+      begin
+        while (source_index < line_first[LINE_TWO_VALID] + 100) @(posedge clk);
+        #(DRIVE_DELAY_NS);
+        core_reset_pulse();
+        pclk_step();
+        apb_drive_time = $realtime;
+        apb_access(1'b0, ADDR_STATUS, 32'h0, data, error, aborted);
+        if (aborted || (!error && data[3:0] !== 4'h0) || (error && data !== 32'h0))
+          fail($sformatf("STATUS read in the first cycle after rst_n rose: pslverr %b, aborted %b, data %h", error,
+                         aborted, data));
+        repeat (10) pclk_step();
+        apb_drive_time = $realtime;
+        apb_check(ADDR_STATUS, 32'h0, 32'h10F, "STATUS after a core reset in mid-traffic");
+        configure(1000, 0);
+        enable_input();
+      end
+    join
+    wait_outputs(2000, "line after a core reset with EDGE_PEAK set");
+    check_flags("after a core reset with EDGE_PEAK set");
+
+    // A clearing write against the event, and a read against it, the event moved one cycle a step. The point is
+    // both an edge peak and saturated, so that EDGE_PEAK and AMP_SATURATED are set in the same cycle: the write
+    // clears both and must leave both alike, and a read must see both alike, at every step, the step where the
+    // write meets the events included (a write of 1 that meets an event leaves the flag set).
+    write_peak_template(0, 8, 0);
+    configure(0, 4);
+    crafted_peak_pixel = 16;
+    crafted_dark = 1'b0;
+    build_lines(65535, 100, 100);
+    if (!table_edge_peak[line_first[LINE_CRAFTED] + 127] || !table_saturated[line_first[LINE_CRAFTED] + 127])
+      fail($sformatf("bench: the race point works out to %h, edge peak %b, saturated %b",
+                     table_result[line_first[LINE_CRAFTED] + 127], table_edge_peak[line_first[LINE_CRAFTED] + 127],
+                     table_saturated[line_first[LINE_CRAFTED] + 127]));
+    for (int kind = 0; kind < 2; kind++) begin
+      string access = kind == 0 ? "clearing write" : "read";
+      outcome.delete();
+      for (int step = 0; step < 64; step++) begin
+        string what = $sformatf("EDGE_PEAK %s at step %0d", access, step);
+        int pclk_wait = int'((real'(latency) + 10.0) * clk_period_ns / PCLK_PERIOD_NS);
+        longint access_cycle;
+        bit seen;
+        source_send(line_first[LINE_CRAFTED], 127);
+        pclk_step();
+        fork
+          begin
+            repeat (step) clk_step();
+            source_send(line_first[LINE_CRAFTED] + 127, 2);
+          end
+          begin
+            repeat (pclk_wait) pclk_step();
+            apb_drive_time = $realtime;
+            access_cycle = cycle;
+            if (kind == 0) apb_write(ADDR_STATUS, 32'hC);
+            else apb_read(ADDR_STATUS, data);
+          end
+        join
+        wait_outputs(2000, what);
+        apb_read(ADDR_STATUS, status);
+        if (status[1:0] !== 2'b11) fail($sformatf("%s: STATUS reads %h", what, status));
+        seen = kind == 0 ? status[3] : data[3];
+        if (seen !== (kind == 0 ? status[2] : data[2]))
+          fail($sformatf("%s: EDGE_PEAK reads %b and AMP_SATURATED %b, though one point sets both in one cycle", what,
+                         seen, kind == 0 ? status[2] : data[2]));
+        if (kind == 0 && access_cycle > last_point_cycle && seen !== 1'b0)
+          fail($sformatf("%s began after the result left, but EDGE_PEAK is set", what));
+        if (kind == 1 && access_cycle > last_point_cycle && seen !== 1'b1)
+          fail($sformatf("%s began after the result left, but reads EDGE_PEAK clear", what));
+        if (kind == 1 && status[3] !== 1'b1) fail($sformatf("%s: EDGE_PEAK clear after the point", what));
+        if (outcome.size() > 0 && (kind == 0 ? int'(seen) < outcome[outcome.size() - 1]
+                                             : int'(seen) > outcome[outcome.size() - 1]))
+          fail($sformatf("%s: EDGE_PEAK reads %b, against %0d a step earlier", what, seen,
+                         outcome[outcome.size() - 1]));
+        outcome.push_back(int'(seen));
+        flag_frame_error = 1'b1;
+        flag_line_abort = 1'b1;
+        flag_edge_peak = status[3];
+        flag_amp_saturated = status[2];
+        check_flags(what);
+      end
+      if (outcome[0] != kind || outcome[outcome.size() - 1] != 1 - kind)
+        fail($sformatf("EDGE_PEAK %ss: the event did not cross the access", access));
+      $display("EDGE_PEAK %ss: %p by step", access, outcome);
+    end
+    crafted_peak_pixel = 200;
+  endtask
+
   task automatic run_line_stats();
     // Lines and saturation cases: line kind, AMP_SHIFT, THRESHOLD, taps 16 and 15, peak, pixel left of it, floor,
     // then the expected flags {AMP_SATURATED, LINE_ABORT, FRAME_ERROR} and LINE_STATS
@@ -1901,13 +2131,13 @@
                table_result[line_first[case_kind[step]] + 127][31:0]);
       if (step == 4) begin
         // Each flag clears alone, and a write of 0 clears nothing
-        apb_check(ADDR_STATUS, 32'h7, 32'h107, "STATUS after a saturated point and a line abort");
+        apb_check(ADDR_STATUS, 32'h7, 32'h10F, "STATUS after a saturated point and a line abort");
         apb_write(ADDR_STATUS, 32'h0);
-        apb_check(ADDR_STATUS, 32'h7, 32'h107, "STATUS after writing 0");
+        apb_check(ADDR_STATUS, 32'h7, 32'h10F, "STATUS after writing 0");
         apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
-        apb_check(ADDR_STATUS, 32'h4, 32'h107, "STATUS after writing 1 to every bit but AMP_SATURATED");
+        apb_check(ADDR_STATUS, 32'h4, 32'h10F, "STATUS after writing 1 to every bit but AMP_SATURATED");
         apb_write(ADDR_STATUS, 32'h4);
-        apb_check(ADDR_STATUS, 32'h0, 32'h107, "STATUS after clearing AMP_SATURATED");
+        apb_check(ADDR_STATUS, 32'h0, 32'h10F, "STATUS after clearing AMP_SATURATED");
         flag_frame_error = 1'b0;
         flag_line_abort = 1'b0;
         flag_amp_saturated = 1'b0;
@@ -1959,6 +2189,8 @@
       fail("clearing writes: the saturation event did not cross the write");
     $display("clearing writes: AMP_SATURATED %p by step", outcome);
 
+    run_edge_peak(latency);
+
     // LINE_STATS read while the last word of a line is accepted, the acceptance moved one cycle a step
     write_peak_template(0, 1, 0);
     configure(1000, 0);
--- a/tests/template_access_tb.sv
+++ b/tests/template_access_tb.sv
@@ -25,7 +25,7 @@
   localparam logic [11:0] ADDR_TPL_WDATA_HI = 12'h028;
   localparam logic [11:0] ADDR_TPL_RDATA_LO = 12'h02C;
   localparam logic [11:0] ADDR_TPL_RDATA_HI = 12'h030;
-  localparam logic [31:0] ID_VALUE = 32'h4350_0210;
+  localparam logic [31:0] ID_VALUE = 32'h4350_0310;
 
   localparam real PCLK_PERIOD_NS = 20.0;
   localparam real DRIVE_DELAY_NS = 1.0;
