// Template SRAM of the two-SRAM store, 1024 words of 64 bits. Its read takes two cycles: the word is
// captured on the second edge after the read, and the SRAM takes no access on the edge between.
`default_nettype none

module cpe_sram_1p_1024x64 (
  input  wire logic        clk,
  input  wire logic        memory_enable,
  input  wire logic        write_enable,
  input  wire logic        read_enable,
  input  wire logic [9:0]  address,
  input  wire logic [63:0] write_data,
  output logic      [63:0] read_data,

  input  wire logic        bist_enable,
  input  wire logic        bist_memory_enable,
  input  wire logic        bist_write_enable,
  input  wire logic        bist_read_enable,
  input  wire logic [9:0]  bist_address,
  input  wire logic [63:0] bist_write_data,
  input  wire logic [63:0] bist_mask
);

  // The macro's self-test multiplexer also selects its clock, so both clock pins share one net and no edge
  // appears when the self-test enable switches.
  RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (memory_enable),
    .A_WEN       (write_enable),
    .A_REN       (read_enable),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_memory_enable),
    .A_BIST_WEN  (bist_write_enable),
    .A_BIST_REN  (bist_read_enable),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (bist_write_data),
    .A_BIST_BM   (bist_mask)
  );

endmodule

`default_nettype wire
