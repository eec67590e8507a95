// March sequence for one kind of SRAM. For each port it runs March C- over a solid and then a
// checkerboard background, and then one element that tests the bit-write mask in both polarities, one
// operation a cycle. A word that it sends (write data or expected read data, and the mask) is given by the
// value of its even bits and of its odd bits, so the collars build the wide words at the SRAM's pins.
`default_nettype none

module cpe_bist_sequence #(
  parameter int ADDRESS_BITS = 9,
  parameter int PORTS = 1
) (
  input  wire logic                    clk,
  input  wire logic                    srst,
  input  wire logic                    start,
  input  wire logic                    stop,
  output logic                         busy,

  output logic                         op_valid,
  output logic                         op_write,
  output logic                         op_read,
  output logic                         op_port,
  output logic      [ADDRESS_BITS-1:0] op_address,
  output logic                         data_even,
  output logic                         data_odd,
  output logic                         mask_even,
  output logic                         mask_odd
);

  localparam logic [2:0] LAST_MARCH = 3'd5;
  localparam logic [2:0] MASK_ELEMENT = 3'd6;

  logic                    running_q;
  logic                    port_q;
  logic                    checker_q;
  logic [2:0]              element_q;
  logic [3:0]              step_q;
  logic [ADDRESS_BITS-1:0] address_q;

  // Element shape
  logic [3:0] last_step;
  logic       descending;
  logic       next_descending;

  always_comb begin
    case (element_q)
      3'd0: last_step = 4'd0;
      3'd5: last_step = 4'd0;
      MASK_ELEMENT: last_step = 4'd9;
      default: last_step = 4'd1;
    endcase
  end

  assign descending = (element_q == 3'd3) | (element_q == 3'd4);

  // Operation of the current step
  // March C-: w0; up (r0, w1); up (r1, w0); down (r0, w1); down (r1, w0); r0. The mask element does, per
  // word: w0; w1 to odd bits only; r; w0 to even bits only; r; w1; w0 to odd bits only; r; w1 to even bits
  // only; r. Every bit is then held by the mask once at 0 against a 1 and once at 1 against a 0.
  logic read;
  logic write;
  logic value;
  logic [1:0] mask_word;
  logic [1:0] mask_data;

  always_comb begin
    read = 1'b0;
    write = 1'b0;
    value = 1'b0;
    mask_word = 2'b11;
    mask_data = 2'b00;
    case (element_q)
      3'd0: begin
        write = 1'b1;
      end
      3'd1, 3'd3: begin
        read = (step_q == 4'd0);
        write = (step_q == 4'd1);
        value = (step_q == 4'd1);
      end
      3'd2, 3'd4: begin
        read = (step_q == 4'd0);
        write = (step_q == 4'd1);
        value = (step_q == 4'd0);
      end
      3'd5: begin
        read = 1'b1;
      end
      default: begin
        case (step_q)
          4'd0: begin write = 1'b1; mask_data = 2'b00; end
          4'd1: begin write = 1'b1; mask_data = 2'b11; mask_word = 2'b10; end
          4'd2: begin read = 1'b1; mask_data = 2'b10; end
          4'd3: begin write = 1'b1; mask_data = 2'b00; mask_word = 2'b01; end
          4'd4: begin read = 1'b1; mask_data = 2'b10; end
          4'd5: begin write = 1'b1; mask_data = 2'b11; end
          4'd6: begin write = 1'b1; mask_data = 2'b00; mask_word = 2'b10; end
          4'd7: begin read = 1'b1; mask_data = 2'b01; end
          4'd8: begin write = 1'b1; mask_data = 2'b11; mask_word = 2'b01; end
          default: begin read = 1'b1; mask_data = 2'b01; end
        endcase
      end
    endcase
  end

  // Word of the step, as {odd bits, even bits}
  logic [1:0] word;

  always_comb begin
    if (element_q == MASK_ELEMENT) begin
      word = mask_data;
    end else if (checker_q) begin
      word = {value ^ ~address_q[0], value ^ address_q[0]};
    end else begin
      word = {value, value};
    end
  end

  // Operation registers
  always_ff @(posedge clk) begin
    if (srst || stop) begin
      op_valid <= 1'b0;
      op_write <= 1'b0;
      op_read <= 1'b0;
    end else begin
      op_valid <= running_q;
      op_write <= running_q & write;
      op_read <= running_q & read;
    end
    op_port <= port_q;
    op_address <= address_q;
    data_even <= word[0];
    data_odd <= word[1];
    mask_even <= mask_word[0];
    mask_odd <= mask_word[1];
  end

  // Next step
  logic last_address;
  logic element_end;
  logic port_end;
  logic [2:0] next_element;

  assign last_address = descending ? (address_q == '0) : (address_q == '1);
  assign element_end = (step_q == last_step) & last_address;
  assign port_end = element_end & (element_q == MASK_ELEMENT);

  always_comb begin
    if (element_q == LAST_MARCH) begin
      next_element = checker_q ? MASK_ELEMENT : 3'd0;
    end else if (element_q == MASK_ELEMENT) begin
      next_element = 3'd0;
    end else begin
      next_element = element_q + 3'd1;
    end
  end

  assign next_descending = (next_element == 3'd3) | (next_element == 3'd4);

  always_ff @(posedge clk) begin
    if (srst || stop) begin
      running_q <= 1'b0;
    end else if (start) begin
      running_q <= 1'b1;
    end else if (port_end && (PORTS == 1 || port_q)) begin
      running_q <= 1'b0;
    end

    if (start) begin
      port_q <= 1'b0;
      checker_q <= 1'b0;
      element_q <= 3'd0;
      step_q <= 4'd0;
      address_q <= '0;
    end else if (running_q) begin
      if (step_q != last_step) begin
        step_q <= step_q + 4'd1;
      end else begin
        step_q <= 4'd0;
        if (!last_address) begin
          address_q <= descending ? address_q - 1'b1 : address_q + 1'b1;
        end else begin
          element_q <= next_element;
          address_q <= next_descending ? '1 : '0;
          if (element_q == LAST_MARCH) begin
            checker_q <= ~checker_q;
          end
          if (port_end) begin
            port_q <= ~port_q;
          end
        end
      end
    end
  end

  assign busy = running_q;

endmodule

`default_nettype wire
