deliberate test bug: STATUS reads EDGE_PEAK in bit 4, not bit 3

--- a/build/eco2/src/rtl/cpe_regs.sv
+++ b/build/eco2/src/rtl/cpe_regs.sv
@@ -188,7 +188,7 @@
     case (access_address)
       ADDR_ID: read_data = {ID_DEVICE, version, 8'(LANES)};
       ADDR_CTRL: read_data = {31'b0, cfg_enable};
-      ADDR_STATUS: read_data = {23'b0, st_busy, 4'b0, edge_peak_flag, amp_saturated_flag, line_abort_flag,
+      ADDR_STATUS: read_data = {23'b0, st_busy, 3'b0, edge_peak_flag, 1'b0, amp_saturated_flag, line_abort_flag,
                                 frame_error_flag};
       ADDR_THRESHOLD: read_data = cfg_threshold;
       ADDR_AMP_SHIFT: read_data = {27'b0, cfg_amp_shift};
