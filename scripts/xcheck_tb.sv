// Control outputs after a minimum-length reset from an unknown start
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CLK_PERIOD = 7.60;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 60.0;
  localparam int SETTLE_CYCLES = 3;
  localparam int CHECK_CYCLES = 20;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        presetn = 1'b0;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] m_axis_tdata;
  wire         line_sync;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;
  wire  [7:0]  scan_out;

`ifdef CPE_TPL2
  charlock_cpe_tpl2 dut (
`else
  charlock_cpe dut (
`endif
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .s_axis_tdata  (64'd0),
    .s_axis_tvalid (1'b0),
    .s_axis_tuser  (1'b0),
    .s_axis_tlast  (1'b0),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (1'b1),
    .line_sync     (line_sync),
    .apb_paddr     (12'd0),
    .apb_psel      (1'b0),
    .apb_penable   (1'b0),
    .apb_pwrite    (1'b0),
    .apb_pwdata    (32'd0),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  initial begin
    #(RESET_LENGTH);
    rst_n = 1'b1;
    presetn = 1'b1;
  end

  // Core outputs, sampled on the falling edge once the reset has been released for a few cycles
  int core_unknown = 0;
  int apb_unknown = 0;
  int core_samples = 0;
  int apb_samples = 0;

  initial begin
    #(RESET_LENGTH);
    repeat (SETTLE_CYCLES) @(posedge clk);
    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      core_samples++;
      if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, line_sync})) begin
        if (core_unknown == 0) begin
          $display("unknown at %0.2f ns: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b line_sync %b", $realtime,
                   s_axis_tready, m_axis_tvalid, m_axis_tlast, line_sync);
        end
        core_unknown++;
      end
    end
  end

  initial begin
    #(RESET_LENGTH);
    repeat (SETTLE_CYCLES) @(posedge pclk);
    repeat (CHECK_CYCLES) begin
      @(negedge pclk);
      apb_samples++;
      if ($isunknown({apb_pready, apb_pslverr})) begin
        if (apb_unknown == 0) begin
          $display("unknown at %0.2f ns: apb_pready %b apb_pslverr %b", $realtime, apb_pready, apb_pslverr);
        end
        apb_unknown++;
      end
    end
  end

  initial begin
    #(RESET_LENGTH + (SETTLE_CYCLES + CHECK_CYCLES + 1) * PCLK_PERIOD);
    if (core_samples != CHECK_CYCLES || apb_samples != CHECK_CYCLES) begin
      $display("FAIL reset X check: only %0d core and %0d APB samples taken", core_samples, apb_samples);
      $error("reset X check incomplete");
    end

    // Data outputs are reported, not judged
    if ($isunknown(m_axis_tdata)) $display("note: m_axis_tdata is %b", m_axis_tdata);
    if ($isunknown(apb_prdata)) $display("note: apb_prdata is %b", apb_prdata);
    if ($isunknown(scan_out)) $display("note: scan_out is %b", scan_out);

    $display("s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b line_sync %b apb_pready %b apb_pslverr %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, line_sync, apb_pready, apb_pslverr);
    if (core_unknown == 0 && apb_unknown == 0) begin
      $display("PASS reset X check: control outputs known from %0d cycles after a %0.0f ns reset", SETTLE_CYCLES,
               RESET_LENGTH);
    end else begin
      $display("FAIL reset X check: %0d core and %0d APB samples with an unknown control output", core_unknown,
               apb_unknown);
      $error("control output unknown after reset");
    end
    $finish;
  end

endmodule
