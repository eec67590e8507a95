// Memory self-test controller. A test covers the selected SRAMs in two slots, template SRAMs 0 and 1 with
// spectrum SRAM 0 and then template SRAMs 2 and 3 with spectrum SRAM 1, which keeps the self-test's power
// within the functional budget. In each slot it raises the collars' enables, lets them settle, runs the
// template and spectrum sequences side by side, and drops the enables once the last compare is in. An
// operation reaches the SRAMs' self-test pins straight from the sequences' registers; its read data is
// captured in the datapath's read registers a cycle later and compared in the collars the cycle after that,
// so the controller delays each operation's read flag, expected bits and address to match.
`default_nettype none

module cpe_bist_control (
  input  wire logic       clk,
  input  wire logic       srst,
  input  wire logic       scan_en,

  input  wire logic       start,
`ifdef CPE_TPL2
  input  wire logic [3:0] select,
  input  wire logic [3:0] fail,
  output logic            running,
  output logic      [3:0] done,
  output logic      [3:0] request,
`else
  input  wire logic [5:0] select,
  input  wire logic [5:0] fail,
  output logic            running,
  output logic      [5:0] done,
  output logic      [5:0] request,
`endif
  output logic            clear,

  output logic            template_valid,
  output logic            template_write,
  output logic            template_read,
`ifdef CPE_TPL2
  output logic      [9:0] template_address,
`else
  output logic      [8:0] template_address,
`endif
  output logic            template_data_even,
  output logic            template_data_odd,
  output logic            template_mask_even,
  output logic            template_mask_odd,
  output logic            template_capture,
  output logic            template_compare,
  output logic            template_expect_even,
  output logic            template_expect_odd,
`ifdef CPE_TPL2
  output logic      [9:0] template_compare_address,
`else
  output logic      [8:0] template_compare_address,
`endif

  output logic            spectrum_valid,
  output logic            spectrum_write,
  output logic            spectrum_read,
  output logic            spectrum_port,
  output logic      [7:0] spectrum_address,
  output logic            spectrum_data_even,
  output logic            spectrum_data_odd,
  output logic            spectrum_mask_even,
  output logic            spectrum_mask_odd,
  output logic            spectrum_capture_a,
  output logic            spectrum_capture_b,
  output logic            spectrum_compare,
  output logic            spectrum_compare_port,
  output logic            spectrum_expect_even,
  output logic            spectrum_expect_odd,
  output logic      [7:0] spectrum_compare_address
);

  // Cycles from raising the enables to the first operation, and from the last operation to done. The
  // enables must be steady for two cycles around every access, and a read's compare lands three cycles
  // after its operation leaves here.
  localparam logic [3:0] SETTLE_CYCLES = 4'd3;
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

`ifdef CPE_TPL2
  // Bits 0 and 1 are the template SRAMs, 2 and 3 the spectrum SRAMs
  localparam logic [3:0] SLOT0 = 4'b01_01;
  localparam logic [3:0] SLOT1 = 4'b10_10;
`else
  localparam logic [5:0] SLOT0 = 6'b01_0011;
  localparam logic [5:0] SLOT1 = 6'b10_1100;
`endif

  typedef enum logic [1:0] {
    BIST_IDLE,
    BIST_SETTLE,
    BIST_RUN,
    BIST_DRAIN
  } bist_state_t;

  bist_state_t state;
  logic        slot_q;
`ifdef CPE_TPL2
  logic [3:0]  select_q;
`else
  logic [5:0]  select_q;
`endif
  logic [3:0]  count_q;
  logic        sequence_start;
  logic        sequence_stop;
  logic        template_busy;
  logic        spectrum_busy;
`ifdef CPE_TPL2
  logic [3:0]  members;
`else
  logic [5:0]  members;
`endif
  logic        all_failed;

  // Clock gate, open while a test runs
  logic bist_clk;

  cpe_clock_gate u_gate (
    .clk       (clk),
    .enable    (srst | start | (state != BIST_IDLE)),
    .scan_en   (scan_en),
    .gated_clk (bist_clk)
  );

  assign members = select_q & (slot_q ? SLOT1 : SLOT0);
  assign all_failed = ((members & fail) == members);
  assign sequence_start = (state == BIST_SETTLE) & (count_q == SETTLE_CYCLES - 4'd1);
  assign sequence_stop = (state == BIST_RUN) & all_failed;

  // Slots
  always_ff @(posedge bist_clk) begin
    if (srst) begin
      state <= BIST_IDLE;
      slot_q <= 1'b0;
      select_q <= '0;
      count_q <= '0;
      done <= '0;
      request <= '0;
      clear <= 1'b0;
    end else begin
      clear <= 1'b0;
      count_q <= count_q + 4'd1;
      case (state)
        BIST_IDLE: begin
          if (start) begin
            select_q <= select;
            done <= '0;
            clear <= 1'b1;
            count_q <= '0;
            if ((select & SLOT0) != '0) begin
              slot_q <= 1'b0;
              request <= select & SLOT0;
              state <= BIST_SETTLE;
            end else if ((select & SLOT1) != '0) begin
              slot_q <= 1'b1;
              request <= select & SLOT1;
              state <= BIST_SETTLE;
            end
          end
        end

        BIST_SETTLE: begin
          if (sequence_start) begin
            state <= BIST_RUN;
          end
        end

        BIST_RUN: begin
          if (sequence_stop || (!template_busy && !spectrum_busy)) begin
            request <= '0;
            count_q <= '0;
            state <= BIST_DRAIN;
          end
        end

        default: begin
          if (count_q == DRAIN_CYCLES - 4'd1) begin
            done <= done | members;
            count_q <= '0;
            if (!slot_q && (select_q & SLOT1) != '0) begin
              slot_q <= 1'b1;
              request <= select_q & SLOT1;
              state <= BIST_SETTLE;
            end else begin
              state <= BIST_IDLE;
            end
          end
        end
      endcase
    end
  end

  assign running = (state != BIST_IDLE);

  // Sequences
`ifdef CPE_TPL2
  // A template SRAM's read takes two cycles. The template sequence's clock stops for the cycle after each
  // read, in which its operation is masked, so the SRAM takes no access in that cycle. Its gate takes the
  // controller's own enable too, rather than the controller's gated clock, so that no gate follows another in
  // the clock tree.
  logic template_gap_q;
  logic template_op_valid;
  logic template_op_write;
  logic template_op_read;
  logic template_sequence_clk;

  always_ff @(posedge bist_clk) begin
    if (srst) begin
      template_gap_q <= 1'b0;
    end else begin
      template_gap_q <= template_op_read & ~template_gap_q;
    end
  end

  cpe_clock_gate u_template_gate (
    .clk       (clk),
    .enable    ((srst | start | (state != BIST_IDLE)) &
                (srst | sequence_start | sequence_stop | ~template_op_read | template_gap_q)),
    .scan_en   (scan_en),
    .gated_clk (template_sequence_clk)
  );

  assign template_valid = template_op_valid & ~template_gap_q;
  assign template_write = template_op_write & ~template_gap_q;
  assign template_read = template_op_read & ~template_gap_q;

  cpe_bist_sequence #(
    .ADDRESS_BITS (10),
    .PORTS        (1)
  ) u_template_sequence (
    .clk        (template_sequence_clk),
    .srst       (srst),
    .start      (sequence_start),
    .stop       (sequence_stop),
    .busy       (template_busy),
    .op_valid   (template_op_valid),
    .op_write   (template_op_write),
    .op_read    (template_op_read),
    .op_port    (),
    .op_address (template_address),
    .data_even  (template_data_even),
    .data_odd   (template_data_odd),
    .mask_even  (template_mask_even),
    .mask_odd   (template_mask_odd)
  );
`else
  cpe_bist_sequence #(
    .ADDRESS_BITS (9),
    .PORTS        (1)
  ) u_template_sequence (
    .clk        (bist_clk),
    .srst       (srst),
    .start      (sequence_start),
    .stop       (sequence_stop),
    .busy       (template_busy),
    .op_valid   (template_valid),
    .op_write   (template_write),
    .op_read    (template_read),
    .op_port    (),
    .op_address (template_address),
    .data_even  (template_data_even),
    .data_odd   (template_data_odd),
    .mask_even  (template_mask_even),
    .mask_odd   (template_mask_odd)
  );
`endif

  cpe_bist_sequence #(
    .ADDRESS_BITS (8),
    .PORTS        (2)
  ) u_spectrum_sequence (
    .clk        (bist_clk),
    .srst       (srst),
    .start      (sequence_start),
    .stop       (sequence_stop),
    .busy       (spectrum_busy),
    .op_valid   (spectrum_valid),
    .op_write   (spectrum_write),
    .op_read    (spectrum_read),
    .op_port    (spectrum_port),
    .op_address (spectrum_address),
    .data_even  (spectrum_data_even),
    .data_odd   (spectrum_data_odd),
    .mask_even  (spectrum_mask_even),
    .mask_odd   (spectrum_mask_odd)
  );

  // Read tags, one cycle to the capture and two to the compare
  logic       template_read_q;
  logic       spectrum_read_q;
  logic       spectrum_port_q;
  logic       template_even_q;
  logic       template_odd_q;
  logic       spectrum_even_q;
  logic       spectrum_odd_q;
`ifdef CPE_TPL2
  logic [9:0] template_address_q;
`else
  logic [8:0] template_address_q;
`endif
  logic [7:0] spectrum_address_q;
`ifdef CPE_TPL2
  logic       template_capture_q;
  logic       template_capture_even_q;
  logic       template_capture_odd_q;
  logic [9:0] template_capture_address_q;
`endif

  always_ff @(posedge bist_clk) begin
    if (srst) begin
      template_read_q <= 1'b0;
      spectrum_read_q <= 1'b0;
      template_compare <= 1'b0;
      spectrum_compare <= 1'b0;
    end else begin
      template_read_q <= template_read;
      spectrum_read_q <= spectrum_read;
`ifdef CPE_TPL2
      template_compare <= template_capture_q;
`else
      template_compare <= template_read_q;
`endif
      spectrum_compare <= spectrum_read_q;
    end
    spectrum_port_q <= spectrum_port;
    template_even_q <= template_data_even;
    template_odd_q <= template_data_odd;
    spectrum_even_q <= spectrum_data_even;
    spectrum_odd_q <= spectrum_data_odd;
    template_address_q <= template_address;
    spectrum_address_q <= spectrum_address;
    spectrum_compare_port <= spectrum_port_q;
`ifdef CPE_TPL2
    template_expect_even <= template_capture_even_q;
    template_expect_odd <= template_capture_odd_q;
`else
    template_expect_even <= template_even_q;
    template_expect_odd <= template_odd_q;
`endif
    spectrum_expect_even <= spectrum_even_q;
    spectrum_expect_odd <= spectrum_odd_q;
`ifdef CPE_TPL2
    template_compare_address <= template_capture_address_q;
`else
    template_compare_address <= template_address_q;
`endif
    spectrum_compare_address <= spectrum_address_q;
  end

`ifdef CPE_TPL2
  // Template read tags, two cycles to the capture and three to the compare
  always_ff @(posedge bist_clk) begin
    if (srst) begin
      template_capture_q <= 1'b0;
    end else begin
      template_capture_q <= template_read_q;
    end
    template_capture_even_q <= template_even_q;
    template_capture_odd_q <= template_odd_q;
    template_capture_address_q <= template_address_q;
  end
`endif

`ifdef CPE_TPL2
  assign template_capture = template_capture_q;
`else
  assign template_capture = template_read_q;
`endif
  assign spectrum_capture_a = spectrum_read_q & ~spectrum_port_q;
  assign spectrum_capture_b = spectrum_read_q & spectrum_port_q;

endmodule

`default_nettype wire
