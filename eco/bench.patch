--- a/tb/charlock_cpe_tb.sv
+++ b/tb/charlock_cpe_tb.sv
@@ -15,12 +15,13 @@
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
@@ -161,6 +162,7 @@
   int table_template [0:MAX_BEATS-1];
   logic [32:0] table_result [0:MAX_BEATS-1];
   bit table_error [0:MAX_BEATS-1];
+  bit table_saturated [0:MAX_BEATS-1];
 
   // Template contents as last written by the bench
   logic [63:0] template_shadow [0:TEMPLATE_WORDS-1];
@@ -235,6 +237,112 @@
     return maximum_index >= 256 ? 1 : 0;
   endfunction
 
+  // A variable bound keeps the simulator from unrolling the correlation loops
+  int arithmetic_taps = 32;
+
+  // One point as the interface's Arithmetic section defines it, from the beats ending at last_index and the
+  // templates of the case or the templates last written by the bench
+  function automatic void point_arithmetic(input int last_index, input int point, input bit from_shadow,
+                                           input logic [31:0] threshold, input logic [4:0] shift,
+                                           output logic [31:0] word, output bit saturated, output int number);
+    int pixels [512];
+    int taps [32];
+    longint correlation [64];
+    int coarse = 0;
+    int base;
+    int peak_lag = 0;
+    bit window_edge;
+    int offset = 0;
+    longint peak;
+    longint scaled;
+    int amplitude;
+    bit valid;
+
+    for (int w = 0; w < 128; w++)
+      for (int i = 0; i < 4; i++) pixels[4 * w + i] = int'(case_beats[last_index - 127 + w][16 * i +: 16]);
+    for (int i = 1; i < 512; i++)
+      if (pixels[i] > pixels[coarse]) coarse = i;
+    number = 2 * point + (coarse >= 256 ? 1 : 0);
+    base = coarse < 48 ? 0 : (coarse - 48 > 417 ? 417 : coarse - 48);
+    for (int j = 0; j < 8; j++) begin
+      logic [63:0] template_word = from_shadow ? template_shadow[8 * number + j] : case_templates[8 * number + j];
+      if ($isunknown(template_word[47:0])) fail($sformatf("bench: template word %0d unknown", 8 * number + j));
+      for (int i = 0; i < 4; i++) begin
+        logic signed [11:0] tap = template_word[12 * i +: 12];
+        taps[4 * j + i] = int'(tap);
+      end
+    end
+
+    for (int lag = 0; lag < 64; lag++) begin
+      correlation[lag] = 0;
+      for (int t = 0; t < arithmetic_taps; t++)
+        correlation[lag] += longint'(taps[t]) * longint'(pixels[base + lag + t]);
+    end
+    for (int lag = 1; lag < 64; lag++)
+      if (correlation[lag] > correlation[peak_lag]) peak_lag = lag;
+    peak = correlation[peak_lag];
+    window_edge = peak_lag == 0 || peak_lag == 63;
+
+    if (!window_edge) begin
+      longint numerator = correlation[peak_lag + 1] - correlation[peak_lag - 1];
+      longint denominator = 2 * peak - correlation[peak_lag - 1] - correlation[peak_lag + 1];
+      longint magnitude = numerator < 0 ? -numerator : numerator;
+      magnitude = (128 * magnitude + denominator) / (2 * denominator);
+      offset = int'(numerator < 0 ? -magnitude : magnitude);
+      if (offset > 64) offset = 64;
+      if (offset < -64) offset = -64;
+    end
+
+    scaled = shift > 0 ? (peak + (longint'(1) <<< (shift - 1))) >>> shift : peak;
+    saturated = scaled > 32767;
+    amplitude = scaled < 0 ? 0 : (saturated ? 32767 : int'(scaled));
+    valid = !window_edge && peak >= longint'({32'h0, threshold});
+    word = {valid, 15'(amplitude), 16'(128 * (base + peak_lag + 16) + offset)};
+  endfunction
+
+  // The arithmetic runs in a process of its own, so that its code is not repeated at every call
+  int arithmetic_index;
+  int arithmetic_point;
+  bit arithmetic_from_shadow;
+  logic [31:0] arithmetic_threshold;
+  logic [4:0] arithmetic_shift;
+  logic [31:0] arithmetic_word;
+  bit arithmetic_saturated;
+  int arithmetic_number;
+  bit arithmetic_request = 1'b0;
+
+  initial begin
+    forever begin
+      @(posedge arithmetic_request);
+      point_arithmetic(arithmetic_index, arithmetic_point, arithmetic_from_shadow, arithmetic_threshold,
+                       arithmetic_shift, arithmetic_word, arithmetic_saturated, arithmetic_number);
+      arithmetic_request = 1'b0;
+    end
+  end
+
+  task automatic work_out_point(input int last_index, input int point, input bit from_shadow,
+                                input logic [31:0] threshold, input logic [4:0] shift);
+    arithmetic_index = last_index;
+    arithmetic_point = point;
+    arithmetic_from_shadow = from_shadow;
+    arithmetic_threshold = threshold;
+    arithmetic_shift = shift;
+    arithmetic_request = 1'b1;
+
+    // A step of 1 ps between requests keeps the scheduler's iteration count per time step low
+    #0.001;
+    if (arithmetic_request) fail("bench: point arithmetic did not answer");
+  endtask
+
+  // Only an amplitude of 32767 can come from the clamp, so only those points are worked out again
+  task automatic case_point_saturated(input int last_index, input int point, output bit saturated);
+    work_out_point(last_index, point, 1'b0, case_config[0], case_config[1][4:0]);
+    if (arithmetic_word !== table_result[last_index][31:0])
+      fail($sformatf("bench: case %s point %0d works out to %h, expected.hex has %h", case_name, point,
+                     arithmetic_word, table_result[last_index][31:0]));
+    saturated = arithmetic_saturated;
+  endtask
+
   function automatic bit file_exists(input string path);
     int handle = $fopen(path, "r");
     if (handle == 0) return 1'b0;
@@ -256,6 +364,7 @@
     foreach (table_complete[i]) begin
       table_complete[i] = 1'b0;
       table_error[i] = 1'b0;
+      table_saturated[i] = 1'b0;
     end
     foreach (case_expected[i]) case_expected[i] = '0;
     foreach (case_counts[i]) case_counts[i] = '0;
@@ -295,6 +404,7 @@
         table_point[i] = point;
         table_template[i] = 2 * point + spectrum_half(i);
         table_result[i] = case_expected[result_index][32:0];
+        if (case_expected[result_index][30:16] == 15'h7FFF) case_point_saturated(i, point, table_saturated[i]);
         if (case_expected[result_index][32] != (point == 127))
           fail($sformatf("case %s: expected word %0d has tlast %b for point %0d", name, result_index,
                          case_expected[result_index][32], point));
@@ -327,6 +437,16 @@
   int inputs_accepted = 0;
   bit flag_frame_error = 1'b0;
   bit flag_line_abort = 1'b0;
+  bit flag_amp_saturated = 1'b0;
+  bit expected_saturated [$];
+
+  // LINE_STATS from the accepted words: every value that the register has held since the run began
+  int stats_points = 0;
+  int stats_valid_points = 0;
+  int stats_lines = 0;
+  logic [31:0] line_stats_values [$];
+  longint last_complete_cycle = 0;
+  longint last_point_cycle = 0;
 
   // Monitor state
   longint cycle = 0;
@@ -360,12 +480,31 @@
   int source_accepted = -1;
   int discard_wait_limit = 0;
 
-  function automatic void expect_word(input logic [32:0] word, input int point);
+  function automatic void expect_word(input logic [32:0] word, input int point, input bit saturated);
     expected_words.push_back(word);
     expected_points.push_back(point);
+    expected_saturated.push_back(saturated);
     outputs_expected++;
   endfunction
 
+  function automatic logic [31:0] line_stats_now();
+    return line_stats_values[line_stats_values.size() - 1];
+  endfunction
+
+  // A word counts once accepted; the last word of a line loads all fields at once
+  function automatic void count_line_word(input logic [32:0] word);
+    bit aborted = word[32] && word[31:0] == 32'h0;
+    if (!aborted) begin
+      stats_points++;
+      stats_valid_points += int'(word[31]);
+    end
+    if (!word[32]) return;
+    stats_lines = (stats_lines + 1) % 256;
+    line_stats_values.push_back({8'(stats_lines), 7'h0, aborted, 8'(stats_points), 8'(stats_valid_points)});
+    stats_points = 0;
+    stats_valid_points = 0;
+  endfunction
+
   function automatic void commit_input();
     bit error;
     bit abort;
@@ -378,7 +517,7 @@
     if (core_framing.open && core_framing.beat == 1) spectrum_first_cycle = cycle;
     if (error) flag_frame_error = 1'b1;
     if (abort) begin
-      expect_word({1'b1, 32'h0}, -1);
+      expect_word({1'b1, 32'h0}, -1, 1'b0);
       flag_line_abort = 1'b1;
     end
     if (complete) begin
@@ -386,7 +525,8 @@
         fail($sformatf("bench: beat %0d of case %s completes point %0d, which the case does not expect",
                        source_index, case_name, point));
       else
-        expect_word(table_result[source_index], point);
+        expect_word(table_result[source_index], point, table_saturated[source_index]);
+      last_complete_cycle = cycle;
       last_beat_cycles.push_back(cycle);
       first_beat_cycles.push_back(spectrum_first_cycle);
     end
@@ -396,11 +536,14 @@
     logic [32:0] word = {m_axis_tlast, m_axis_tdata};
     int point;
     outputs_accepted++;
+    count_line_word(word);
     if (expected_words.size() == 0) begin
       fail($sformatf("unexpected result word %h (tlast %b)", m_axis_tdata, m_axis_tlast));
       return;
     end
     point = expected_points.pop_front();
+    if (expected_saturated.pop_front()) flag_amp_saturated = 1'b1;
+    if (point >= 0) last_point_cycle = cycle;
     if (word !== expected_words[0])
       fail($sformatf("%s: got %h tlast %b, expected %h tlast %b",
                      point < 0 ? "line-abort word" : $sformatf("point %0d", point), word[31:0], word[32],
@@ -493,7 +636,7 @@
     #(DRIVE_DELAY_NS);
   endtask
 
-  // Result port ready: 0 always high, 1 random stalls, 2 held low
+  // Result port ready: 0 always high, 1 random stalls, 2 held low, 3 driven by the run itself
   int ready_mode = 0;
   int ready_left = 0;
 
@@ -503,6 +646,7 @@
       case (ready_mode)
         0: m_axis_tready = 1'b1;
         2: m_axis_tready = 1'b0;
+        3: ;
         default: begin
           if (ready_left > 0) begin
             ready_left--;
@@ -677,9 +821,14 @@
   endtask
 
   // Register file helpers
+  logic [31:0] config_threshold = '0;
+  logic [4:0] config_shift = '0;
+
   task automatic configure(input logic [31:0] threshold, input logic [31:0] amplitude_shift);
     apb_write(ADDR_THRESHOLD, threshold);
     apb_write(ADDR_AMP_SHIFT, amplitude_shift);
+    config_threshold = threshold;
+    config_shift = amplitude_shift[4:0];
   endtask
 
   task automatic enable_input();
@@ -695,7 +844,8 @@
   task automatic check_register_reset_values(input string what);
     apb_check(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ", ID"});
     apb_check(ADDR_CTRL, 32'h0, 32'h1, {what, ", CTRL"});
-    apb_check(ADDR_STATUS, 32'h0, 32'h103, {what, ", STATUS"});
+    apb_check(ADDR_STATUS, 32'h0, 32'h107, {what, ", STATUS"});
+    apb_check(ADDR_LINE_STATS, 32'h0, 32'hFFFF_FFFF, {what, ", LINE_STATS"});
     apb_check(ADDR_THRESHOLD, 32'h0, 32'hFFFF_FFFF, {what, ", THRESHOLD"});
     apb_check(ADDR_AMP_SHIFT, 32'h0, 32'h1F, {what, ", AMP_SHIFT"});
     apb_check(ADDR_TPL_ADDR, 32'h0, 32'h7FF, {what, ", TPL_ADDR"});
@@ -773,6 +923,12 @@
     outputs_expected = outputs_accepted;
     flag_frame_error = 1'b0;
     flag_line_abort = 1'b0;
+    flag_amp_saturated = 1'b0;
+    expected_saturated.delete();
+    stats_points = 0;
+    stats_valid_points = 0;
+    stats_lines = 0;
+    line_stats_values.push_back(32'h0);
     tpl_addr_shadow = 0;
   endtask
 
@@ -825,20 +981,50 @@
     fail({what, ": STATUS.BUSY still set after 200 reads"});
   endtask
 
+  // A read that overlaps an update may return the value before or after it, never anything else
+  task automatic read_line_stats(input string what, output logic [31:0] data, output bit newest);
+    int first = line_stats_values.size() - 1;
+    bit matched = 1'b0;
+    apb_read(ADDR_LINE_STATS, data);
+    for (int i = first; i < line_stats_values.size(); i++)
+      if (data === line_stats_values[i]) matched = 1'b1;
+    newest = data === line_stats_now();
+    if (!matched)
+      fail($sformatf("%s: LINE_STATS reads %h, expected %h%s", what, data, line_stats_now(),
+                     line_stats_values.size() - first > 1 ? " or an earlier line's fields" : ""));
+  endtask
+
+  task automatic check_line_stats(input string what);
+    logic [31:0] data;
+    bit newest;
+    read_line_stats(what, data, newest);
+  endtask
+
   task automatic check_flags(input string what);
     logic [31:0] status;
     apb_read(ADDR_STATUS, status);
-    if (status[1:0] !== {flag_line_abort, flag_frame_error})
-      fail($sformatf("%s: STATUS reads %h, expected LINE_ABORT %b FRAME_ERROR %b", what, status, flag_line_abort,
-                     flag_frame_error));
-    if (status[1:0] != 2'b00) begin
-      apb_write(ADDR_STATUS, 32'h3);
+    if (status[2:0] !== {flag_amp_saturated, flag_line_abort, flag_frame_error})
+      fail($sformatf("%s: STATUS reads %h, expected AMP_SATURATED %b LINE_ABORT %b FRAME_ERROR %b", what, status,
+                     flag_amp_saturated, flag_line_abort, flag_frame_error));
+    if (status[2:0] != 3'b000) begin
+      apb_write(ADDR_STATUS, 32'h7);
       flag_frame_error = 1'b0;
       flag_line_abort = 1'b0;
-      apb_check(ADDR_STATUS, 32'h0, 32'h3, {what, ", after clearing the flags"});
+      flag_amp_saturated = 1'b0;
+      apb_check(ADDR_STATUS, 32'h0, 32'h7, {what, ", after clearing the flags"});
     end
+    check_line_stats(what);
   endtask
 
+  // LINE_STATS of a complete line straight from the case's expected words
+  function automatic logic [31:0] case_line_stats(input int first_word, input int lines);
+    int valid_points = 0;
+    for (int i = first_word; i < first_word + 128; i++) valid_points += int'(case_expected[i][31]);
+    if (case_expected[first_word + 127][32] !== 1'b1)
+      fail($sformatf("bench: word %0d does not end a line", first_word + 127));
+    return {8'(lines), 8'h00, 8'd128, 8'(valid_points)};
+  endfunction
+
   // Runs
 
   task automatic run_workload();
@@ -856,7 +1042,13 @@
     check_full_rate = 1'b1;
     check_latency = 1'b1;
     traffic_start_ns = $realtime;
-    source_send(0, case_beat_count);
+    fork
+      source_send(0, case_beat_count);
+      begin
+        while (outputs_accepted < 128) @(posedge clk);
+        apb_check(ADDR_LINE_STATS, case_line_stats(0, 1), 32'hFFFF_FFFF, "workload, LINE_STATS after the first line");
+      end
+    join
     wait_outputs(2000, "workload");
     traffic_end_ns = $realtime;
 
@@ -874,6 +1066,7 @@
       $display("FIGURE latency_cycles %0d", worst_latency);
     end
     check_flags("workload end");
+    apb_check(ADDR_LINE_STATS, case_line_stats(128, 2), 32'hFFFF_FFFF, "workload, LINE_STATS after the second line");
     $display("longest APB wait: %0d pclk cycles", apb_longest_wait);
   endtask
 
@@ -982,7 +1175,7 @@
 
   task automatic run_registers();
     logic [31:0] patterns [5] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h5A5A_A5A5, 32'h0};
-    logic [11:0] unmapped [11] = '{12'h014, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100,
+    logic [11:0] unmapped [11] = '{12'h044, 12'h018, 12'h01C, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h100,
                                     12'h7FC, 12'h800, 12'hFFC};
     logic [31:0] data;
     logic [63:0] word;
@@ -1024,8 +1217,10 @@
     apb_write(ADDR_TPL_RDATA_LO, 32'hFFFF_FFFF);
     apb_write(ADDR_TPL_RDATA_HI, 32'hFFFF_FFFF);
     apb_write(ADDR_STATUS, 32'h0000_0100);
+    apb_write(ADDR_LINE_STATS, 32'hFFFF_FFFF);
     apb_check(ADDR_TPL_ADDR, 32'd100, 32'h7FF, "TPL_ADDR after writes to TPL_RDATA_LO and TPL_RDATA_HI");
-    apb_check(ADDR_STATUS, 32'h0, 32'h103, "STATUS after a write");
+    apb_check(ADDR_STATUS, 32'h0, 32'h107, "STATUS after a write");
+    apb_check(ADDR_LINE_STATS, 32'h0, 32'hFFFF_FFFF, "LINE_STATS after a write");
     apb_check(ADDR_TPL_WDATA_HI, 32'h0, 32'hFFFF_FFFF, "TPL_WDATA_HI read");
     apb_check(ADDR_TPL_ADDR, 32'd100, 32'h7FF, "TPL_ADDR after a read of TPL_WDATA_HI");
     tpl_addr_shadow = 100;
@@ -1092,23 +1287,24 @@
     index = scratch_beat(0, 1'b1, 1'b1, 64'h0001_0002_0003_0004);
     source_send(index, 1);
     clk_cycles(20);
-    apb_check(ADDR_STATUS, 32'h1, 32'h3, "STATUS after a one-beat spectrum");
+    apb_check(ADDR_STATUS, 32'h1, 32'h7, "STATUS after a one-beat spectrum");
     apb_write(ADDR_STATUS, 32'h0);
-    apb_check(ADDR_STATUS, 32'h1, 32'h3, "STATUS after writing 0");
+    apb_check(ADDR_STATUS, 32'h1, 32'h7, "STATUS after writing 0");
     apb_write(ADDR_STATUS, 32'h2);
-    apb_check(ADDR_STATUS, 32'h1, 32'h3, "STATUS after clearing LINE_ABORT alone");
+    apb_check(ADDR_STATUS, 32'h1, 32'h7, "STATUS after clearing LINE_ABORT alone");
     apb_write(ADDR_STATUS, 32'h1);
-    apb_check(ADDR_STATUS, 32'h0, 32'h3, "STATUS after clearing FRAME_ERROR");
+    apb_check(ADDR_STATUS, 32'h0, 32'h7, "STATUS after clearing FRAME_ERROR");
     flag_frame_error = 1'b0;
     source_send(0, 128);
     source_send(0, 1);
     wait_outputs(1000, "point 0 and its line-abort word");
     clk_cycles(20);
-    apb_check(ADDR_STATUS, 32'h103, 32'h103, "STATUS during a spectrum after a line abort");
+    apb_check(ADDR_STATUS, 32'h103, 32'h107, "STATUS during a spectrum after a line abort");
+    apb_check(ADDR_LINE_STATS, 32'h0101_0100, 32'hFFFF_FF00, "LINE_STATS after point 0 and its line-abort word");
     apb_write(ADDR_STATUS, 32'h1);
-    apb_check(ADDR_STATUS, 32'h2, 32'h3, "STATUS after clearing FRAME_ERROR alone");
+    apb_check(ADDR_STATUS, 32'h2, 32'h7, "STATUS after clearing FRAME_ERROR alone");
     apb_write(ADDR_STATUS, 32'h2);
-    apb_check(ADDR_STATUS, 32'h0, 32'h3, "STATUS after clearing LINE_ABORT");
+    apb_check(ADDR_STATUS, 32'h0, 32'h7, "STATUS after clearing LINE_ABORT");
     flag_frame_error = 1'b0;
     flag_line_abort = 1'b0;
 
@@ -1571,12 +1767,307 @@
     wait_not_busy("stalls end");
   endtask
 
+  // Hand-made spectra for the line statistics run: one peak of peak_value at peak_pixel, left_value just below
+  // it and a low floor elsewhere. The expected word is worked out with the configuration and templates of now.
+  task automatic craft_spectrum(input int first, input int point, input bit start_of_line, input int peak_pixel,
+                                input int peak_value, input int left_value, input int floor_value);
+    for (int w = 0; w < 128; w++) begin
+      logic [63:0] data;
+      for (int i = 0; i < 4; i++) begin
+        int index = 4 * w + i;
+        int pixel = floor_value + index % 7;
+        if (index == peak_pixel) pixel = peak_value;
+        else if (index == peak_pixel - 1) pixel = left_value;
+        data[16 * i +: 16] = 16'(pixel);
+      end
+      case_beats[first + w] = {1'b0, 1'b0, start_of_line && w == 0, w == 127, data};
+      table_complete[first + w] = 1'b0;
+      table_error[first + w] = 1'b0;
+    end
+    work_out_point(first + 127, point, 1'b1, config_threshold, config_shift);
+    table_complete[first + 127] = 1'b1;
+    table_point[first + 127] = point;
+    table_template[first + 127] = arithmetic_number;
+    table_result[first + 127] = {point == 127, arithmetic_word};
+    table_saturated[first + 127] = arithmetic_saturated;
+  endtask
+
+  // A beat that ends a line early: tlast on what would be beat 0 or beat 60
+  function automatic void cut_beat(input int index, input bit start_of_line);
+    case_beats[index] = {1'b0, 1'b0, start_of_line, 1'b1, 64'h0123_4567_89AB_CDEF};
+    table_complete[index] = 1'b0;
+    table_error[index] = 1'b0;
+  endfunction
+
+  // Short lines, each laid out as one run of beats
+  localparam int LINE_VALID = 0;
+  localparam int LINE_INVALID = 1;
+  localparam int LINE_TWO_VALID = 2;
+  localparam int LINE_INVALID_VALID = 3;
+  localparam int LINE_CUT_AT_60 = 4;
+  localparam int LINE_ONE_BEAT = 5;
+  localparam int LINE_CRAFTED = 6;
+  int line_first [7] = '{0, 256, 512, 1024, 1536, 1792, 2048};
+  int line_length [7] = '{129, 129, 257, 257, 61, 1, 129};
+
+  // Point 0 of the valid lines peaks at pixel 200 and of the invalid ones at pixel 16, at the window edge
+  task automatic build_lines(input int peak_value, input int left_value, input int floor_value);
+    int spectrum_first [8] = '{0, 256, 512, 640, 1024, 1152, 1536, 2048};
+    int spectrum_point [8] = '{0, 0, 0, 1, 0, 1, 0, 0};
+    int spectrum_peak_pixel [8] = '{200, 16, 200, 150, 16, 150, 200, 200};
+    int spectrum_peak [8] = '{3000, 3000, 3000, 2500, 3000, 2500, 3000, 0};
+    int cut_index [6] = '{128, 384, 768, 1280, 1596, 2176};
+    spectrum_peak[7] = peak_value;
+    for (int i = 0; i < 8; i++)
+      craft_spectrum(spectrum_first[i], spectrum_point[i], spectrum_point[i] == 0, spectrum_peak_pixel[i],
+                     spectrum_peak[i], i == 7 ? left_value : 100, i == 7 ? floor_value : 100);
+    foreach (cut_index[i]) cut_beat(cut_index[i], 1'b0);
+    cut_beat(line_first[LINE_ONE_BEAT], 1'b1);
+  endtask
+
+  // Template with taps 15 and 16 alone
+  task automatic write_peak_template(input int number, input int tap16, input int tap15);
+    for (int j = 0; j < 8; j++) begin
+      logic [63:0] word = j == 3 ? {16'h0, 12'(tap15), 36'h0} : (j == 4 ? {52'h0, 12'(tap16)} : 64'h0);
+      if (!template_known[8 * number + j] || template_shadow[8 * number + j] !== word)
+        template_write(8 * number + j, word);
+    end
+  endtask
+
+  task automatic send_line(input int kind);
+    source_send(line_first[kind], line_length[kind]);
+  endtask
+
+  // Hold the result port until the word with m_axis_tlast waits at it
+  task automatic hold_line_end(input string what);
+    ready_mode = 3;
+    for (int waited = 0; waited < 2000; waited++) begin
+      clk_step();
+      if (m_axis_tvalid === 1'b1 && m_axis_tlast === 1'b1) begin
+        m_axis_tready = 1'b0;
+        return;
+      end
+      m_axis_tready = 1'b1;
+    end
+    m_axis_tready = 1'b0;
+    fail($sformatf("%s: no word with m_axis_tlast after 2000 cycles", what));
+  endtask
+
+  task automatic run_line_stats();
+    // Lines and saturation cases: line kind, AMP_SHIFT, THRESHOLD, taps 16 and 15, peak, pixel left of it, floor,
+    // then the expected flags {AMP_SATURATED, LINE_ABORT, FRAME_ERROR} and LINE_STATS
+    int case_kind [12] = '{LINE_VALID, LINE_CUT_AT_60, LINE_ONE_BEAT, LINE_INVALID_VALID, LINE_CRAFTED, LINE_CRAFTED,
+                           LINE_CRAFTED, LINE_CRAFTED, LINE_CRAFTED, LINE_CRAFTED, LINE_CRAFTED, LINE_CRAFTED};
+    int case_shift [12] = '{0, 0, 0, 0, 4, 4, 0, 0, 12, 12, 0, 4};
+    int case_threshold [12] = '{1000, 1000, 1000, 1000, 0, 0, 40000, 0, 0, 0, 0, 0};
+    int case_tap16 [12] = '{1, 1, 1, 1, 8, 7, 1, 1, 2047, 2047, -2048, -1};
+    int case_tap15 [12] = '{0, 0, 0, 0, 0, 1, 0, 0, 2047, 0, 0, 0};
+    int case_peak [12] = '{3000, 3000, 3000, 3000, 65535, 65535, 32768, 32767, 65535, 65535, 60000, 60000};
+    int case_left [12] = '{100, 100, 100, 100, 100, 65534, 100, 100, 65534, 100, 29000, 29000};
+    int case_floor [12] = '{100, 100, 100, 100, 100, 100, 100, 100, 100, 100, 30000, 30000};
+    logic [2:0] case_flags [12] = '{3'b011, 3'b001, 3'b001, 3'b011, 3'b111, 3'b011, 3'b111, 3'b011, 3'b111, 3'b011,
+                                    3'b011, 3'b011};
+    logic [31:0] case_stats [12] = '{32'h0101_0101, 32'h0101_0101, 32'h0101_0101, 32'h0201_0201, 32'h0301_0101,
+                                     32'h0401_0101, 32'h0501_0100, 32'h0601_0101, 32'h0701_0101, 32'h0801_0101,
+                                     32'h0901_0100, 32'h0A01_0100};
+    int outcome [$];
+    int newest_count;
+    int reads = 0;
+    longint latency;
+    logic [31:0] data;
+    logic [31:0] old_stats;
+    logic [31:0] status;
+    bit newest;
+    watchdog_limit_ns = 3.0e6;
+    power_on_reset();
+    check_register_reset_values("after power-on reset");
+    write_peak_template(2, 1, 0);
+    enable_input();
+
+    // Lines cut after one point, before any result, by one beat and after two points, then saturation at the
+    // rounding edge of AMP_SHIFT 4, at AMP_SHIFT 0 and 12, and negative peaks
+    for (int step = 0; step < 12; step++) begin
+      string what = $sformatf("line_stats case %0d", step);
+      write_peak_template(0, case_tap16[step], case_tap15[step]);
+      configure(case_threshold[step], case_shift[step]);
+      build_lines(case_peak[step], case_left[step], case_floor[step]);
+      if (case_kind[step] == LINE_CRAFTED && table_saturated[line_first[LINE_CRAFTED] + 127] !== case_flags[step][2])
+        fail($sformatf("bench: %s works out to %h, saturated %b", what, table_result[line_first[LINE_CRAFTED] + 127],
+                       table_saturated[line_first[LINE_CRAFTED] + 127]));
+      send_line(case_kind[step]);
+      clk_cycles(400);
+      wait_outputs(2000, what);
+      $display("%s: AMP_SHIFT %0d, THRESHOLD %0d, result %h", what, case_shift[step], case_threshold[step],
+               table_result[line_first[case_kind[step]] + 127][31:0]);
+      if (step == 4) begin
+        // Each flag clears alone, and a write of 0 clears nothing
+        apb_check(ADDR_STATUS, 32'h7, 32'h107, "STATUS after a saturated point and a line abort");
+        apb_write(ADDR_STATUS, 32'h0);
+        apb_check(ADDR_STATUS, 32'h7, 32'h107, "STATUS after writing 0");
+        apb_write(ADDR_STATUS, 32'hFFFF_FFFB);
+        apb_check(ADDR_STATUS, 32'h4, 32'h107, "STATUS after writing 1 to every bit but AMP_SATURATED");
+        apb_write(ADDR_STATUS, 32'h4);
+        apb_check(ADDR_STATUS, 32'h0, 32'h107, "STATUS after clearing AMP_SATURATED");
+        flag_frame_error = 1'b0;
+        flag_line_abort = 1'b0;
+        flag_amp_saturated = 1'b0;
+        latency = last_point_cycle - last_complete_cycle;
+        continue;
+      end
+      if ({flag_amp_saturated, flag_line_abort, flag_frame_error} !== case_flags[step] ||
+          line_stats_now() !== case_stats[step])
+        fail($sformatf("bench: %s predicts flags %b and LINE_STATS %h", what,
+                       {flag_amp_saturated, flag_line_abort, flag_frame_error}, line_stats_now()));
+      check_flags(what);
+    end
+
+    // A clearing write against the saturation event, the event moved one cycle a step across the write
+    write_peak_template(0, 8, 0);
+    configure(0, 4);
+    build_lines(65535, 100, 100);
+    for (int step = 0; step < 64; step++) begin
+      int pclk_wait = int'((real'(latency) + 10.0) * clk_period_ns / PCLK_PERIOD_NS);
+      longint write_cycle;
+      source_send(line_first[LINE_CRAFTED], 127);
+      pclk_step();
+      fork
+        begin
+          repeat (step) clk_step();
+          source_send(line_first[LINE_CRAFTED] + 127, 2);
+        end
+        begin
+          repeat (pclk_wait) pclk_step();
+          apb_drive_time = $realtime;
+          write_cycle = cycle;
+          apb_write(ADDR_STATUS, 32'h4);
+        end
+      join
+      wait_outputs(2000, $sformatf("clearing write at step %0d", step));
+      apb_read(ADDR_STATUS, status);
+      if (status[1:0] !== 2'b11) fail($sformatf("clearing write at step %0d: STATUS reads %h", step, status));
+      if (write_cycle > last_point_cycle && status[2] !== 1'b0)
+        fail($sformatf("clearing write at step %0d began after the result left, but AMP_SATURATED is set", step));
+      if (outcome.size() > 0 && int'(status[2]) < outcome[outcome.size() - 1])
+        fail($sformatf("clearing write at step %0d: AMP_SATURATED clear after set one step earlier", step));
+      outcome.push_back(int'(status[2]));
+      flag_frame_error = 1'b1;
+      flag_line_abort = 1'b1;
+      flag_amp_saturated = status[2];
+      check_flags($sformatf("clearing write at step %0d", step));
+    end
+    if (outcome[0] != 0 || outcome[outcome.size() - 1] != 1)
+      fail("clearing writes: the saturation event did not cross the write");
+    $display("clearing writes: AMP_SATURATED %p by step", outcome);
+
+    // LINE_STATS read while the last word of a line is accepted, the acceptance moved one cycle a step
+    write_peak_template(0, 1, 0);
+    configure(1000, 0);
+    build_lines(3000, 100, 100);
+    outcome.delete();
+    newest_count = 0;
+    for (int step = 0; step < 40; step++) begin
+      string what = $sformatf("read in the update cycle, step %0d", step);
+      ready_mode = 3;
+      m_axis_tready = 1'b0;
+      send_line(step % 2 == 0 ? LINE_VALID : LINE_TWO_VALID);
+      hold_line_end(what);
+      old_stats = line_stats_now();
+      pclk_step();
+      fork
+        begin
+          repeat (step + 1) clk_step();
+          m_axis_tready = 1'b1;
+          clk_step();
+          m_axis_tready = 1'b0;
+        end
+        begin
+          apb_drive_time = $realtime;
+          read_line_stats(what, data, newest);
+        end
+      join
+      newest = data !== old_stats;
+      if (outcome.size() > 0 && int'(newest) > outcome[outcome.size() - 1])
+        fail($sformatf("%s gives the new line after the old one a step earlier", what));
+      outcome.push_back(int'(newest));
+      newest_count += int'(newest);
+      wait_outputs(100, what);
+      check_line_stats(what);
+    end
+    ready_mode = 0;
+    if (newest_count == 0 || newest_count == outcome.size())
+      fail($sformatf("reads in the update cycle: %0d of %0d gave the new line", newest_count, outcome.size()));
+    $display("reads in the update cycle: new line %p by step", outcome);
+    check_flags("after the reads in the update cycle");
+
+    // rst_n in mid-line, just after and just before the edge that accepts the last word, and presetn in mid-line
+    for (int kind = 0; kind < 4; kind++) begin
+      string what = $sformatf("reset of kind %0d around a line end", kind);
+      if (kind == 0 || kind == 3) begin
+        source_send(line_first[LINE_TWO_VALID], 256);
+        while (outputs_accepted < outputs_expected - 1) @(posedge clk);
+        clk_step();
+      end else begin
+        send_line(LINE_VALID);
+        hold_line_end(what);
+        m_axis_tready = 1'b1;
+        if (kind == 1) clk_step();
+        else #(clk_period_ns - 2.0 * DRIVE_DELAY_NS);
+      end
+      if (kind == 3) begin
+        apb_reset_pulse();
+        apb_drive_time = $realtime;
+        source_send(line_first[LINE_TWO_VALID] + 256, 1);
+        wait_outputs(2000, what);
+        data = line_stats_now();
+        apb_check(ADDR_LINE_STATS, {data[31:24], 24'h01_0202}, 32'hFFFF_FFFF, "line across presetn");
+      end else begin
+        core_reset_pulse();
+        ready_mode = 0;
+        repeat (10) pclk_step();
+        apb_drive_time = $realtime;
+        check_register_reset_values(what);
+        configure(1000, 0);
+        enable_input();
+        send_line(LINE_VALID);
+        wait_outputs(2000, what);
+        apb_check(ADDR_LINE_STATS, 32'h0101_0101, 32'hFFFF_FFFF, {what, ", first line after the reset"});
+      end
+      check_flags(what);
+    end
+
+    // LINES past 255: one-point lines back to back, each cut by the next start of line, read all along
+    fork
+      begin
+        for (int line = stats_lines; line < 255; line++)
+          source_send(line_first[line % 3 == 1 ? LINE_INVALID : LINE_VALID], 128);
+        source_send(line_first[LINE_VALID] + 128, 1);
+        wait_outputs(2000, "lines up to 255");
+      end
+      begin
+        while (outputs_accepted < outputs_expected || source_active || stats_lines < 255) begin
+          check_line_stats("read during short lines");
+          reads++;
+        end
+      end
+    join
+    $display("%0d reads of LINE_STATS during the short lines", reads);
+    for (int line = 255; line < 258; line++) begin
+      if (line > 255) send_line(LINE_INVALID_VALID);
+      wait_outputs(2000, "lines past 255");
+      apb_check(ADDR_LINE_STATS, {8'(line), 8'h01, line == 255 ? 16'h0101 : 16'h0201}, 32'hFFFF_FFFF,
+                $sformatf("line %0d since the reset", line));
+    end
+    check_flags("line_stats end");
+    wait_not_busy("line_stats end");
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
     $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, clk_period_ns);
     foreach (template_known[i]) template_known[i] = 1'b0;
+    line_stats_values.push_back(32'h0);
     case (test_name)
       "workload": run_workload();
       "backpressure": run_backpressure();
@@ -1589,6 +2080,7 @@
       "both_resets": run_both_resets();
       "reset_in_transfer": run_reset_in_transfer();
       "stalls": run_stalls();
+      "line_stats": run_line_stats();
       default: fail({"unknown test ", test_name});
     endcase
     finish_run();
