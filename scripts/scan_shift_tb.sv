// Scan shift through every chain of the netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int FLUSH_EXTRA = 16;
  localparam int PATTERN_EXTRA = 64;
  localparam int MAX_CYCLES = 4096;
  localparam real HALF_PERIOD = 20.0;

  logic        clk = 1'b0;
  logic        pclk = 1'b0;
  logic        rst_n = 1'b1;
  logic        presetn = 1'b1;
  logic        scan_en = 1'b1;
  logic        test_mode = 1'b1;
  logic [7:0]  scan_in = '0;
  wire  [7:0]  scan_out;

  wire         s_axis_tready;
  wire         m_axis_tvalid;
  wire         m_axis_tlast;
  wire  [31:0] m_axis_tdata;
  wire         line_sync;
  wire  [31:0] apb_prdata;
  wire         apb_pready;
  wire         apb_pslverr;

`ifdef CPE_TPL2
  charlock_cpe_tpl2 dut (
`else
  charlock_cpe dut (
`endif
    .clk           (clk),
    .pclk          (pclk),
    .rst_n         (rst_n),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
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

  int   length [CHAINS];
  int   max_length;
  int   flush_cycles;
  int   cycles;
  logic stimulus [CHAINS][MAX_CYCLES];
  logic response [CHAINS][MAX_CYCLES];

  // Chain lengths from the stitching record
  initial begin
    max_length = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i])) begin
        $fatal(1, "FAIL scan shift: no length given for chain %0d", i);
      end
      if (length[i] > max_length) max_length = length[i];
    end
    flush_cycles = max_length + FLUSH_EXTRA;
    cycles = flush_cycles + max_length + PATTERN_EXTRA;
    if (cycles > MAX_CYCLES) $fatal(1, "FAIL scan shift: chains too long for this bench");
  end

  // Flush pattern 0011 on every chain, then a distinct pseudo-random sequence per chain
  function automatic logic [15:0] lfsr_step(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    logic [15:0] lfsr [CHAINS];
    int failures;
    int broken;

    #1;
    for (int i = 0; i < CHAINS; i++) lfsr[i] = 16'hace1 ^ (16'(i + 1) * 16'h3d5b);

    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        if (c < flush_cycles) begin
          stimulus[i][c] = c[1];
        end else begin
          stimulus[i][c] = lfsr[i][0];
          lfsr[i] = lfsr_step(lfsr[i]);
        end
      end
    end

    // Sample before each rising edge, then apply the next bit
    for (int c = 0; c < cycles; c++) begin
      for (int i = 0; i < CHAINS; i++) response[i][c] = scan_out[i];
      for (int i = 0; i < CHAINS; i++) scan_in[i] = stimulus[i][c];
      #(HALF_PERIOD);
      clk = 1'b1;
      pclk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      pclk = 1'b0;
    end

    // Each output must be its input delayed by the chain's length
    broken = 0;
    for (int i = 0; i < CHAINS; i++) begin
      int first_bad;
      failures = 0;
      first_bad = -1;
      for (int c = length[i]; c < cycles; c++) begin
        if (response[i][c] !== stimulus[i][c - length[i]]) begin
          if (first_bad < 0) first_bad = c;
          failures++;
        end
      end
      if (failures == 0) begin
        $display("chain %0d: length %0d, %0d bits checked", i, length[i], cycles - length[i]);
      end else begin
        broken++;
        $display("chain %0d: length %0d, %0d of %0d bits wrong from cycle %0d, output delay %s", i, length[i],
                 failures, cycles - length[i], first_bad, delay_found(i));
      end
    end

    if (broken == 0) begin
      $display("PASS scan shift: %0d chains, %0d cycles at %0.0f ns", CHAINS, cycles, 2 * HALF_PERIOD);
    end else begin
      $display("FAIL scan shift: %0d of %0d chains broken", broken, CHAINS);
      $error("scan shift failed");
    end
    $finish;
  end

  // Delay at which the output follows the input over the last cycles, for the failure report
  function automatic string delay_found(int chain);
    for (int delay = 0; delay < cycles - PATTERN_EXTRA; delay++) begin
      bit match = 1'b1;
      for (int c = cycles - PATTERN_EXTRA; c < cycles; c++) begin
        if (response[chain][c] !== stimulus[chain][c - delay]) begin
          match = 1'b0;
          break;
        end
      end
      if (match) return $sformatf("%0d", delay);
    end
    return "none";
  endfunction

endmodule
