// Self-test collar of a spectrum SRAM. Both self-test ports share the address, data and mask; an operation
// goes to port A or port B by its port bit. Port B's read data is captured by the pixel window's read
// register and port A's by a register here, and the collar compares the captured word with the expected
// one and keeps the address and port of the first mismatch.
`default_nettype none

module cpe_bist_collar_2p (
  input  wire logic        clk,
  input  wire logic        srst,
  input  wire logic        scan_en,

  input  wire logic        request,
  input  wire logic        clear,
  input  wire logic        op_valid,
  input  wire logic        op_write,
  input  wire logic        op_read,
  input  wire logic        op_port,
  input  wire logic [7:0]  op_address,
  input  wire logic        data_even,
  input  wire logic        data_odd,
  input  wire logic        mask_even,
  input  wire logic        mask_odd,
  input  wire logic        capture_a,
  input  wire logic        capture_b,
  input  wire logic        compare,
  input  wire logic        compare_port,
  input  wire logic        expect_even,
  input  wire logic        expect_odd,
  input  wire logic [7:0]  compare_address,

  output logic             bist_enable,
  output logic      [1:0]  bist_memory_enable,
  output logic      [1:0]  bist_write_enable,
  output logic      [1:0]  bist_read_enable,
  output logic      [7:0]  bist_address,
  output logic      [31:0] bist_write_data,
  output logic      [31:0] bist_mask,
  input  wire logic [31:0] read_data_a,
  output logic             capture_enable_b,
  input  wire logic [31:0] captured_data_b,

  output logic             fail,
  output logic      [7:0]  fail_address,
  output logic             fail_port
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
  logic [1:0] port_select;

  assign port_select = {op_port, ~op_port};
  assign bist_enable = enable_q;
  assign bist_memory_enable = {2{request & op_valid}} & port_select;
  assign bist_write_enable = {2{request & op_valid & op_write}} & port_select;
  assign bist_read_enable = {2{request & op_valid & op_read}} & port_select;
  assign bist_address = op_address;
  assign bist_write_data = {16{data_odd, data_even}};
  assign bist_mask = {16{mask_odd, mask_even}};

  // Port A read register; port B's is the window's
  logic        read_a_clk;
  logic [31:0] read_a_q;

  cpe_clock_gate u_read_a_gate (
    .clk       (clk),
    .enable    (enable_q & capture_a),
    .scan_en   (scan_en),
    .gated_clk (read_a_clk)
  );

  always_ff @(posedge read_a_clk) begin
    read_a_q <= read_data_a;
  end

  assign capture_enable_b = enable_q & capture_b;

  // Compare of the captured word, while the enable holds after the last request
  logic [31:0] read_word;
  logic        mismatch;

  assign read_word = compare_port ? captured_data_b : read_a_q;
  assign mismatch = enable_q & compare & (read_word != {16{expect_odd, expect_even}});

  always_ff @(posedge collar_clk) begin
    if (srst || clear) begin
      fail <= 1'b0;
      fail_address <= '0;
      fail_port <= 1'b0;
    end else if (mismatch && !fail) begin
      fail <= 1'b1;
      fail_address <= compare_address;
      fail_port <= compare_port;
    end
  end

endmodule

`default_nettype wire
