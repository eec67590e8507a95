// Compares the project's SRAM models with the kit's: random traffic on every port of both SRAM types, with
// the self-test enables switching as the design switches them. kit_* are run-time copies of the kit's models. With
// CPE_TPL2 the single-port SRAM is the 1024x64, whose model gives a read's word at the second edge: no access
// follows a read, and the read data are compared from that edge on.
`timescale 1ns / 1ps

module sram_model_compare_tb;

  localparam int CYCLES = 200000;

  logic clk = 1'b0;
  always #5 clk = ~clk;

  // Stimulus
  logic        enable_1p = 1'b0;
  logic        men_1p;
  logic        wen_1p;
  logic        ren_1p;
`ifdef CPE_TPL2
  logic [9:0]  addr_1p;
`else
  logic [8:0]  addr_1p;
`endif
  logic [63:0] din_1p;
  logic [63:0] bm_1p;
  logic        bist_men_1p;
  logic        bist_wen_1p;
  logic        bist_ren_1p;
`ifdef CPE_TPL2
  logic [9:0]  bist_addr_1p;
`else
  logic [8:0]  bist_addr_1p;
`endif
  logic [63:0] bist_din_1p;
  logic [63:0] bist_bm_1p;

  logic        enable_2p = 1'b0;
  logic [1:0]  men_2p;
  logic [1:0]  wen_2p;
  logic [1:0]  ren_2p;
  logic [7:0]  addr_2p [2];
  logic [31:0] din_2p [2];
  logic [31:0] bm_2p [2];
  logic [1:0]  bist_men_2p;
  logic [1:0]  bist_wen_2p;
  logic [1:0]  bist_ren_2p;
  logic [7:0]  bist_addr_2p [2];
  logic [31:0] bist_din_2p [2];
  logic [31:0] bist_bm_2p [2];

  wire [63:0] dout_1p;
  wire [63:0] kit_dout_1p;
  wire [31:0] dout_a;
  wire [31:0] dout_b;
  wire [31:0] kit_dout_a;
  wire [31:0] kit_dout_b;

`ifdef CPE_TPL2
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_model_1p (
`else
  RM_IHPSG13_1P_512x64_c2_bm_bist u_model_1p (
`endif
    .A_CLK(clk), .A_MEN(men_1p), .A_WEN(wen_1p), .A_REN(ren_1p), .A_ADDR(addr_1p), .A_DIN(din_1p), .A_DLY(1'b1),
    .A_DOUT(dout_1p), .A_BM(bm_1p), .A_BIST_CLK(clk), .A_BIST_EN(enable_1p), .A_BIST_MEN(bist_men_1p),
    .A_BIST_WEN(bist_wen_1p), .A_BIST_REN(bist_ren_1p), .A_BIST_ADDR(bist_addr_1p), .A_BIST_DIN(bist_din_1p),
    .A_BIST_BM(bist_bm_1p)
  );

`ifdef CPE_TPL2
  kit_RM_IHPSG13_1P_1024x64_c2_bm_bist u_kit_1p (
`else
  kit_RM_IHPSG13_1P_512x64_c2_bm_bist u_kit_1p (
`endif
    .A_CLK(clk), .A_MEN(men_1p), .A_WEN(wen_1p), .A_REN(ren_1p), .A_ADDR(addr_1p), .A_DIN(din_1p), .A_DLY(1'b1),
    .A_DOUT(kit_dout_1p), .A_BM(bm_1p), .A_BIST_CLK(clk), .A_BIST_EN(enable_1p), .A_BIST_MEN(bist_men_1p),
    .A_BIST_WEN(bist_wen_1p), .A_BIST_REN(bist_ren_1p), .A_BIST_ADDR(bist_addr_1p), .A_BIST_DIN(bist_din_1p),
    .A_BIST_BM(bist_bm_1p)
  );

  RM_IHPSG13_2P_256x32_c2_bm_bist u_model_2p (
    .A_CLK(clk), .A_MEN(men_2p[0]), .A_WEN(wen_2p[0]), .A_REN(ren_2p[0]), .A_ADDR(addr_2p[0]), .A_DIN(din_2p[0]),
    .A_DLY(1'b1), .A_DOUT(dout_a), .A_BM(bm_2p[0]), .A_BIST_CLK(clk), .A_BIST_EN(enable_2p),
    .A_BIST_MEN(bist_men_2p[0]), .A_BIST_WEN(bist_wen_2p[0]), .A_BIST_REN(bist_ren_2p[0]),
    .A_BIST_ADDR(bist_addr_2p[0]), .A_BIST_DIN(bist_din_2p[0]), .A_BIST_BM(bist_bm_2p[0]),
    .B_CLK(clk), .B_MEN(men_2p[1]), .B_WEN(wen_2p[1]), .B_REN(ren_2p[1]), .B_ADDR(addr_2p[1]), .B_DIN(din_2p[1]),
    .B_DLY(1'b1), .B_DOUT(dout_b), .B_BM(bm_2p[1]), .B_BIST_CLK(clk), .B_BIST_EN(enable_2p),
    .B_BIST_MEN(bist_men_2p[1]), .B_BIST_WEN(bist_wen_2p[1]), .B_BIST_REN(bist_ren_2p[1]),
    .B_BIST_ADDR(bist_addr_2p[1]), .B_BIST_DIN(bist_din_2p[1]), .B_BIST_BM(bist_bm_2p[1])
  );

  kit_RM_IHPSG13_2P_256x32_c2_bm_bist u_kit_2p (
    .A_CLK(clk), .A_MEN(men_2p[0]), .A_WEN(wen_2p[0]), .A_REN(ren_2p[0]), .A_ADDR(addr_2p[0]), .A_DIN(din_2p[0]),
    .A_DLY(1'b1), .A_DOUT(kit_dout_a), .A_BM(bm_2p[0]), .A_BIST_CLK(clk), .A_BIST_EN(enable_2p),
    .A_BIST_MEN(bist_men_2p[0]), .A_BIST_WEN(bist_wen_2p[0]), .A_BIST_REN(bist_ren_2p[0]),
    .A_BIST_ADDR(bist_addr_2p[0]), .A_BIST_DIN(bist_din_2p[0]), .A_BIST_BM(bist_bm_2p[0]),
    .B_CLK(clk), .B_MEN(men_2p[1]), .B_WEN(wen_2p[1]), .B_REN(ren_2p[1]), .B_ADDR(addr_2p[1]), .B_DIN(din_2p[1]),
    .B_DLY(1'b1), .B_DOUT(kit_dout_b), .B_BM(bm_2p[1]), .B_BIST_CLK(clk), .B_BIST_EN(enable_2p),
    .B_BIST_MEN(bist_men_2p[1]), .B_BIST_WEN(bist_wen_2p[1]), .B_BIST_REN(bist_ren_2p[1]),
    .B_BIST_ADDR(bist_addr_2p[1]), .B_BIST_DIN(bist_din_2p[1]), .B_BIST_BM(bist_bm_2p[1])
  );

  // Enable switching: an enable changes only after three quiet cycles, and accesses resume three cycles
  // after it, as the collars do
  int quiet_1p = 0;
  int quiet_2p = 0;
  int settle_1p = 0;
  int settle_2p = 0;
  int errors = 0;
  int reads = 0;
  bit read_1p = 1'b0;
  bit read_1p_edge = 1'b0;

  task automatic drive();
    bit go_1p;
    bit go_2p;
    bit [1:0] go_port;

    go_1p = (settle_1p == 0) && ($urandom_range(99) < 70);
`ifdef CPE_TPL2
    if (read_1p) go_1p = 1'b0;
`endif
    if (settle_1p == 0 && quiet_1p >= 3 && $urandom_range(99) < 3) begin
      enable_1p = ~enable_1p;
      settle_1p = 3;
      go_1p = 1'b0;
    end
    men_1p = go_1p && !enable_1p;
    bist_men_1p = go_1p && enable_1p;
    wen_1p = 1'($urandom);
    ren_1p = 1'($urandom);
    bist_wen_1p = 1'($urandom);
    bist_ren_1p = 1'($urandom);
    addr_1p = 9'($urandom_range(15));
    bist_addr_1p = 9'($urandom_range(15));
    read_1p = enable_1p ? (bist_men_1p && bist_ren_1p && !bist_wen_1p) : (men_1p && ren_1p && !wen_1p);
    din_1p = {$urandom, $urandom};
    bist_din_1p = {$urandom, $urandom};
    bm_1p = {$urandom, $urandom};
    bist_bm_1p = {$urandom, $urandom};
    quiet_1p = go_1p ? 0 : quiet_1p + 1;
    if (settle_1p > 0) settle_1p--;

    go_2p = (settle_2p == 0) && ($urandom_range(99) < 70);
    if (settle_2p == 0 && quiet_2p >= 3 && $urandom_range(99) < 3) begin
      enable_2p = ~enable_2p;
      settle_2p = 3;
      go_2p = 1'b0;
    end
    go_port = go_2p ? 2'($urandom_range(3)) : 2'b00;
    for (int p = 0; p < 2; p++) begin
      men_2p[p] = go_port[p] && !enable_2p;
      bist_men_2p[p] = go_port[p] && enable_2p;
      wen_2p[p] = 1'($urandom);
      ren_2p[p] = 1'($urandom);
      bist_wen_2p[p] = 1'($urandom);
      bist_ren_2p[p] = 1'($urandom);
      addr_2p[p] = 8'($urandom_range(15));
      bist_addr_2p[p] = 8'($urandom_range(15));
      din_2p[p] = $urandom;
      bist_din_2p[p] = $urandom;
      bm_2p[p] = $urandom;
      bist_bm_2p[p] = $urandom;
    end

    // The macro has no collision logic: the two ports never meet on one word in one cycle
    if (go_port == 2'b11) begin
      if (enable_2p) bist_addr_2p[1] = bist_addr_2p[0] ^ 8'h01;
      else addr_2p[1] = addr_2p[0] ^ 8'h01;
    end
    quiet_2p = go_2p ? 0 : quiet_2p + 1;
    if (settle_2p > 0) settle_2p--;
  endtask

  initial begin
    drive();
    for (int c = 0; c < CYCLES; c++) begin
      read_1p_edge = read_1p;
      @(posedge clk);
      #1;
`ifdef CPE_TPL2
      // the first edge of a two-cycle read gives the model's stand-in for a word in progress
      if (!read_1p_edge && dout_1p !== kit_dout_1p) begin
`else
      if (dout_1p !== kit_dout_1p) begin
`endif
        errors++;
        if (errors < 10) $display("cycle %0d: the 1P x64 reads %h, the kit's model %h", c, dout_1p, kit_dout_1p);
      end
      if (dout_a !== kit_dout_a || dout_b !== kit_dout_b) begin
        errors++;
        if (errors < 10) $display("cycle %0d: 256x32 reads %h %h, the kit's model %h %h", c, dout_a, dout_b,
                                  kit_dout_a, kit_dout_b);
      end
      if (!$isunknown(kit_dout_1p)) reads++;
      drive();
    end
    $display("%0d cycles, %0d with known read data, %0d differences", CYCLES, reads, errors);
    if (errors == 0 && reads > CYCLES / 2) $display("SRAM MODELS EQUAL");
    else $error("the SRAM models differ from the kit's");
    $finish;
  end

endmodule
