// Self-test collar of a template SRAM. It gates the controller's operations onto the SRAM's self-test pins,
// builds the data and mask words from their even and odd bit values, and holds the self-test enable. Read
// data is captured by the template store's capture register, and the collar compares that word with the
// expected one and keeps the address of the first mismatch.
`default_nettype none

module cpe_bist_collar_1p (
  input  wire logic        clk,
  input  wire logic        srst,
  input  wire logic        scan_en,

  input  wire logic        request,
  input  wire logic        clear,
  input  wire logic        op_valid,
  input  wire logic        op_write,
  input  wire logic        op_read,
`ifdef CPE_TPL2
  input  wire logic [9:0]  op_address,
`else
  input  wire logic [8:0]  op_address,
`endif
  input  wire logic        data_even,
  input  wire logic        data_odd,
  input  wire logic        mask_even,
  input  wire logic        mask_odd,
  input  wire logic        capture,
  input  wire logic        compare,
  input  wire logic        expect_even,
  input  wire logic        expect_odd,
`ifdef CPE_TPL2
  input  wire logic [9:0]  compare_address,
`else
  input  wire logic [8:0]  compare_address,
`endif

  output logic             bist_enable,
  output logic             bist_memory_enable,
  output logic             bist_write_enable,
  output logic             bist_read_enable,
`ifdef CPE_TPL2
  output logic      [9:0]  bist_address,
`else
  output logic      [8:0]  bist_address,
`endif
  output logic      [63:0] bist_write_data,
  output logic      [63:0] bist_mask,
  output logic             capture_enable,
  input  wire logic [63:0] captured_data,

  output logic             fail,
`ifdef CPE_TPL2
  output logic      [9:0]  fail_address
`else
  output logic      [8:0]  fail_address
`endif
);

  logic       enable_q;
  logic [1:0] quiet_q;

  // Clock gate, open from the request until the enable has dropped
  logic collar_clk;

  cpe_clock_gate u_gate (
    .clk       (clk),
    .enable    (srst | clear | request | enable_q),
    .scan_en   (scan_en),
    .gated_clk (collar_clk)
  );

  // Self-test enable
  // It has no reset, and drops two cycles after the request, also when a core reset cuts a test short, so it
  // never switches next to an access.
  always_ff @(posedge collar_clk) begin
    quiet_q <= {quiet_q[0], ~request};
    enable_q <= request | (enable_q & ~(&quiet_q));
  end

  // Self-test pins
  assign bist_enable = enable_q;
  assign bist_memory_enable = request & op_valid;
  assign bist_write_enable = request & op_valid & op_write;
  assign bist_read_enable = request & op_valid & op_read;
  assign bist_address = op_address;
  assign bist_write_data = {32{data_odd, data_even}};
  assign bist_mask = {32{mask_odd, mask_even}};

  // Compare of the captured word, while the enable holds after the last request
  logic mismatch;

  assign capture_enable = enable_q & capture;
  assign mismatch = enable_q & compare & (captured_data != {32{expect_odd, expect_even}});

  always_ff @(posedge collar_clk) begin
    if (srst || clear) begin
      fail <= 1'b0;
      fail_address <= '0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= compare_address;
    end
  end

endmodule

`default_nettype wire
