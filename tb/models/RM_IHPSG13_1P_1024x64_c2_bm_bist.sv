// Model of the 1024x64 single-port SRAM for the benches of charlock_cpe_tpl2, with the kit model's function and
// the block's two-cycle read. A read's word appears on A_DOUT at the second edge after the read, and until
// then A_DOUT holds the word's complement, which stands for the unknown value of a read still in progress in
// a two-state simulation, so a register that takes it on the first edge fails the bench. An access on the
// edge after a read is an error. With +sram_faults=FILE, the k-th self-test of this SRAM runs with the faults
// that the file lists for test k, as in the 512x64 model, and the self-test enable's timing is checked.
`timescale 1ns / 1ps

module RM_IHPSG13_1P_1024x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [9:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [9:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  localparam int WORDS = 1024;
  localparam int SETTLE_EDGES = 2;
  localparam int START_EDGES = 16;
  localparam int MAX_FAULTS = 64;
  localparam int KIND_STUCK0 = 0;
  localparam int KIND_STUCK1 = 1;
  localparam int KIND_COUPLING = 2;
  localparam int KIND_MASK = 3;

  reg [63:0] memory [0:WORDS-1];
  reg [63:0] a_read_q;

  // Self-test multiplexer, as in the macro
  wire        a_clk = (A_BIST_EN == 1'b1) ? A_BIST_CLK : A_CLK;
  wire        a_men = (A_BIST_EN == 1'b1) ? A_BIST_MEN : A_MEN;
  wire        a_wen = (A_BIST_EN == 1'b1) ? A_BIST_WEN : A_WEN;
  wire        a_ren = (A_BIST_EN == 1'b1) ? A_BIST_REN : A_REN;
  wire [9:0]  a_addr = (A_BIST_EN == 1'b1) ? A_BIST_ADDR : A_ADDR;
  wire [63:0] a_din = (A_BIST_EN == 1'b1) ? A_BIST_DIN : A_DIN;
  wire [63:0] a_bm = (A_BIST_EN == 1'b1) ? A_BIST_BM : A_BM;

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
    for (int i = 0; i + 7 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_sram") begin
        sram = path[i + 6] - "0";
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

  function automatic logic [63:0] read_word(input int port, input logic [9:0] address, input logic [63:0] word);
    logic [63:0] result = word;
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_STUCK0, int'(address))) result[fault_bit[i]] = 1'b0;
      if (planted(i, port, KIND_STUCK1, int'(address))) result[fault_bit[i]] = 1'b1;
    end
    return result;
  endfunction

  function automatic logic [63:0] written_word(input int port, input logic [9:0] address, input logic [63:0] old,
                                               input logic [63:0] data, input logic [63:0] mask);
    logic [63:0] result = (old & ~mask) | (data & mask);
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_MASK, int'(address))) result[fault_bit[i]] = data[fault_bit[i]];
    end
    return result;
  endfunction

  task automatic couple(input int port, input logic [9:0] address);
    for (int i = 0; i < fault_count; i++) begin
      if (planted(i, port, KIND_COUPLING, int'(address))) begin
        memory[fault_victim[i]][fault_bit[i]] <= ~memory[fault_victim[i]][fault_bit[i]];
      end
    end
  endtask

  // Ports
  // A write drives its word on A_DOUT as the kit model does, and a read's word waits a cycle behind its
  // complement
  reg        a_read_pending = 1'b0;
  reg [63:0] a_read_word;
  int        a_edges = 0;

  always @(posedge a_clk) begin
    a_read_pending <= 1'b0;
    if (a_read_pending) a_read_q <= a_read_word;
    if (a_men == 1'b1 && a_wen == 1'b1) begin
      memory[a_addr] <= written_word(0, a_addr, memory[a_addr], a_din, a_bm);
      couple(0, a_addr);
      if (a_ren == 1'b1) a_read_q <= read_word(0, a_addr, written_word(0, a_addr, memory[a_addr], a_din, a_bm));
    end else if (a_men == 1'b1 && a_ren == 1'b1) begin
      a_read_word <= read_word(0, a_addr, memory[a_addr]);
      a_read_q <= ~read_word(0, a_addr, memory[a_addr]);
      a_read_pending <= 1'b1;
    end
    if (a_edges < START_EDGES) a_edges++;
    else if (a_read_pending && a_men === 1'b1)
      $error("SRAM model %m: access on the edge after a read, which the two-cycle read keeps free");
  end

  assign A_DOUT = a_read_q;

  // Self-test enable timing
  // The macro's multiplexer selects the clock with the enable, so both clock pins must share one net, and
  // the enable must stay steady for SETTLE_EDGES edges around every access. The first edges are not judged,
  // before a reset has cleared the pin registers.
  int edges = 0;
  int a_since_switch = 1000;
  int a_since_access = 1000;
  reg a_enable_seen = 1'b0;

  always @(posedge A_CLK) begin
    bit enable;
    bit access;
    enable = (A_BIST_EN === 1'b1);
    access = enable ? (A_BIST_MEN === 1'b1) : (A_MEN === 1'b1);
    if (edges < START_EDGES) begin
      edges++;
    end else begin
      if (A_BIST_CLK !== 1'b1) $error("SRAM model %m: clock pins on different nets");
      if (enable != a_enable_seen && a_since_access < SETTLE_EDGES) begin
        $error("SRAM model %m: self-test enable switched %0d edges after an access", a_since_access);
      end
      if (access && enable == a_enable_seen && a_since_switch < SETTLE_EDGES) begin
        $error("SRAM model %m: access %0d edges after the self-test enable switched", a_since_switch);
      end
      if (access && enable != a_enable_seen) begin
        $error("SRAM model %m: access on the edge where the self-test enable switched");
      end
    end
    a_since_switch = (enable != a_enable_seen) ? 0 : (a_since_switch < 1000 ? a_since_switch + 1 : a_since_switch);
    a_since_access = access ? 0 : (a_since_access < 1000 ? a_since_access + 1 : a_since_access);
    a_enable_seen = enable;
  end

endmodule
