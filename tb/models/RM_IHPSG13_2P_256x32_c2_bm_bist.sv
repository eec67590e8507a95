// Model of the 256x32 two-port SRAM for the benches, with the kit model's function. With
// +sram_faults=FILE, the k-th self-test of this SRAM (counted from 0 by rises of its self-test enable) runs
// with the faults that the file lists for test k. It also checks the self-test enable's timing at the pins.
`timescale 1ns / 1ps

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  localparam int WORDS = 256;
  localparam int SETTLE_EDGES = 2;
  localparam int START_EDGES = 16;
  localparam int MAX_FAULTS = 64;
  localparam int KIND_STUCK0 = 0;
  localparam int KIND_STUCK1 = 1;
  localparam int KIND_COUPLING = 2;
  localparam int KIND_MASK = 3;
  // A mask that lets only a written 0 through to its bit
  localparam int KIND_MASK_ZERO = 4;

  reg [31:0] memory [0:WORDS-1];
  reg [31:0] a_read_q;
  reg [31:0] b_read_q;

  // Self-test multiplexers, as in the macro
  wire        a_clk = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire        a_men = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        a_wen = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        a_ren = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire [7:0]  a_addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [31:0] a_din = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [31:0] a_bm = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;
  wire        b_clk = (B_BIST_EN == 1'b1) ? B_BIST_CLK : B_CLK;
  wire        b_men = (B_BIST_EN == 1'b1) ? B_BIST_MEN : B_MEN;
  wire        b_wen = (B_BIST_EN == 1'b1) ? B_BIST_WEN : B_WEN;
  wire        b_ren = (B_BIST_EN == 1'b1) ? B_BIST_REN : B_REN;
  wire [7:0]  b_addr = (B_BIST_EN == 1'b1) ? B_BIST_ADDR : B_ADDR;
  wire [31:0] b_din = (B_BIST_EN == 1'b1) ? B_BIST_DIN : B_DIN;
  wire [31:0] b_bm = (B_BIST_EN == 1'b1) ? B_BIST_BM : B_BM;

  // Planted faults: test, SRAM, port, kind, address, bit, victim address
  int fault_count = 0;
  int fault_test [MAX_FAULTS];
  int fault_port [MAX_FAULTS];
  int fault_kind [MAX_FAULTS];
  int fault_address [MAX_FAULTS];
  int fault_bit [MAX_FAULTS];
  int fault_victim [MAX_FAULTS];
  int sram = -1;
  int test_number = -1;

  initial begin
    string file_name;
    string path;
    string line;
    int file;
    int fields;
    int test;
    int line_sram;
    int port;
    int kind;
    int address;
    int bit_index;
    int victim;
    path = $sformatf("%m");
    for (int i = 0; i + 12 <= path.len(); i++) begin
      if (path.substr(i, i + 10) == "u_spectrum_") begin
        sram = 4 + (path[i + 11] - "0");
      end
    end
    if ($value$plusargs("sram_faults=%s", file_name)) begin
      file = $fopen(file_name, "r");
      if (file == 0) $error("SRAM model: cannot read %s", file_name);
      while (file != 0 && $fgets(line, file) != 0) begin
        fields = $sscanf(line, "%d %d %d %d %d %d %d", test, line_sram, port, kind, address, bit_index, victim);
        if (line[0] != "#" && fields != 7) $error("SRAM model: cannot read the line '%s'", line);
        if (fields == 7 && line_sram == sram && fault_count < MAX_FAULTS) begin
          fault_test[fault_count] = test;
          fault_port[fault_count] = port;
          fault_kind[fault_count] = kind;
          fault_address[fault_count] = address;
          fault_bit[fault_count] = bit_index;
          fault_victim[fault_count] = victim;
          fault_count++;
        end
      end
      if (file != 0) $fclose(file);
    end
  end

  // A test begins where the self-test enable rises, once a reset has cleared the enable after power-up
  reg enable_last = 1'b0;
  int enable_edges = 0;

  always @(posedge A_CLK) begin
    if (enable_edges < START_EDGES) enable_edges++;
    else if (A_BIST_EN === 1'b1 && enable_last !== 1'b1) test_number++;
    enable_last <= A_BIST_EN;
  end

  function automatic bit planted(input int index, input int port, input int kind, input int address);
    return fault_test[index] == test_number && fault_port[index] == port && fault_kind[index] == kind
           && fault_address[index] == address && A_BIST_EN === 1'b1;
  endfunction

  function automatic logic [31:0] read_word(input int port, input logic [7:0] address, input logic [31:0] word);
    logic [31:0] result = word;
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_STUCK0, int'(address))) result[fault_bit[i]] = 1'b0;
      if (planted(i, port, KIND_STUCK1, int'(address))) result[fault_bit[i]] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [31:0] written_word(input int port, input logic [7:0] address, input logic [31:0] old,
                                               input logic [31:0] data, input logic [31:0] mask);
    logic [31:0] result = (old & ~mask) | (data & mask);
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_MASK, int'(address))) result[fault_bit[i]] = data[fault_bit[i]];
      if (planted(i, port, KIND_MASK_ZERO, int'(address)) && data[fault_bit[i]] == 1'b0) result[fault_bit[i]] = 1'b0;
    end
    return result;
  endfunction

  task automatic couple(input int port, input logic [7:0] address);
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_COUPLING, int'(address))) begin
        memory[fault_victim[i]][fault_bit[i]] <= ~memory[fault_victim[i]][fault_bit[i]];
      end
    end
  endtask

  // Ports
  always @(posedge a_clk) begin
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= written_word(0, a_addr, memory[a_addr], a_din, a_bm);
      couple(0, a_addr);
      if (a_ren == 1'b1) a_read_q <= read_word(0, a_addr, written_word(0, a_addr, memory[a_addr], a_din, a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read_q <= read_word(0, a_addr, memory[a_addr]);
    end
  end

  always @(posedge b_clk) begin
    if (b_men == 1'b1 && b_wen == 1'b1) begin
      memory[b_addr] <= written_word(1, b_addr, memory[b_addr], b_din, b_bm);
      couple(1, b_addr);
      if (b_ren == 1'b1) b_read_q <= read_word(1, b_addr, written_word(1, b_addr, memory[b_addr], b_din, b_bm));
    end else if (b_men == 1'b1 && b_ren == 1'b1) begin
      b_read_q <= read_word(1, b_addr, memory[b_addr]);
    end
  end

  assign A_DOUT = a_read_q;
  assign B_DOUT = b_read_q;

  // Self-test enable timing
  // The macro's multiplexer selects the clock with the enable, so each port's clock pins must share one net,
  // and the enable must stay steady for SETTLE_EDGES edges around every access of either port. The first
  // edges are not judged, before a reset has cleared the pin registers.
  int edges = 0;
  int a_since_switch = 1000;
  int a_since_access = 1000;
  int b_since_switch = 1000;
  int b_since_access = 1000;
  reg a_enable_seen = 1'b0;
  reg b_enable_seen = 1'b0;

  always @(posedge A_CLK) begin
    bit enable;
    bit access;
    enable = (A_BIST_EN === 1'b1);
    access = enable ? (A_BIST_MEN === 1'b1) : (A_MEN === 1'b1);
    if (edges < START_EDGES) begin
      edges++;
    end else begin
      if (A_BIST_CLK !== 1'b1) $error("SRAM model %m: port A clock pins on different nets");
      if (enable != a_enable_seen && a_since_access < SETTLE_EDGES) begin
        $error("SRAM model %m: port A self-test enable switched %0d edges after an access", a_since_access);
      end
      if (access && enable == a_enable_seen && a_since_switch < SETTLE_EDGES) begin
        $error("SRAM model %m: port A access %0d edges after the self-test enable switched", a_since_switch);
      end
      if (access && enable != a_enable_seen) begin
        $error("SRAM model %m: port A access on the edge where the self-test enable switched");
      end
    end
    a_since_switch = (enable != a_enable_seen) ? 0 : (a_since_switch < 1000 ? a_since_switch + 1 : a_since_switch);
    a_since_access = access ? 0 : (a_since_access < 1000 ? a_since_access + 1 : a_since_access);
    a_enable_seen = enable;
  end

  always @(posedge B_CLK) begin
    bit enable;
    bit access;
    enable = (B_BIST_EN === 1'b1);
    access = enable ? (B_BIST_MEN === 1'b1) : (B_MEN === 1'b1);
    if (edges >= START_EDGES) begin
      if (B_BIST_CLK !== 1'b1) $error("SRAM model %m: port B clock pins on different nets");
      if (enable != b_enable_seen && b_since_access < SETTLE_EDGES) begin
        $error("SRAM model %m: port B self-test enable switched %0d edges after an access", b_since_access);
      end
      if (access && enable == b_enable_seen && b_since_switch < SETTLE_EDGES) begin
        $error("SRAM model %m: port B access %0d edges after the self-test enable switched", b_since_switch);
      end
      if (access && enable != b_enable_seen) begin
        $error("SRAM model %m: port B access on the edge where the self-test enable switched");
      end
    end
    b_since_switch = (enable != b_enable_seen) ? 0 : (b_since_switch < 1000 ? b_since_switch + 1 : b_since_switch);
    b_since_access = access ? 0 : (b_since_access < 1000 ? b_since_access + 1 : b_since_access);
    b_enable_seen = enable;
  end

endmodule
