// Stream skid buffer

module stream_skid #(
  parameter int WIDTH = 64,
  parameter bit INPUT_PORT = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_mode,
  input  logic             slice_start,
  input  logic [10:0]      points_m1,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic             spare_valid_q;
  logic [WIDTH-1:0] spare_data_q;
  logic             ready_q;
  logic             port_enable;
  logic             push;
  logic             pop;
  logic             head_free;
  logic             spare_valid_next;
  logic             open_next;

  // gate the pin side
  assign port_enable = !rst & !test_mode;

  if (INPUT_PORT) begin : g_input_port
    assign in_ready = ready_q & port_enable;
    assign out_valid = head_valid_q;
  end else begin : g_output_port
    assign in_ready = ready_q;
    assign out_valid = head_valid_q & port_enable;
  end

  assign out_data = head_data_q;

  // handshakes
  assign push = in_valid & in_ready;
  assign pop = out_valid & out_ready;
  assign head_free = pop | !head_valid_q;
  assign spare_valid_next = !head_free & (spare_valid_q | push);

  // word limit of the slice
  if (INPUT_PORT) begin : g_limit
    logic        open_q;
    logic        last_q;
    logic [10:0] left_q;

    // Count down the words still to take, so that the pin only enables the count.
    assign open_next = slice_start | (open_q & !(push & last_q));

    always_ff @(posedge clk) begin
      if (rst) begin
        open_q <= 1'b0;
      end else begin
        open_q <= open_next;
      end
    end

    always_ff @(posedge clk) begin
      if (slice_start) begin
        left_q <= points_m1;
        last_q <= (points_m1 == 11'd0);
      end else if (push) begin
        left_q <= left_q - 11'd1;
        last_q <= (left_q == 11'd1);
      end
    end
  end else begin : g_no_limit
    assign open_next = 1'b1;

    // The color side has no word limit, so the slice inputs are left open.
    logic unused_slice;

    assign unused_slice = slice_start ^ (^points_m1);
  end

  // valid flags and registered ready
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      spare_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      if (head_free) begin
        head_valid_q <= spare_valid_q | push;
      end
      spare_valid_q <= spare_valid_next;
      ready_q <= !spare_valid_next & open_next;
    end
  end

  // data
  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data_q <= spare_valid_q ? spare_data_q : in_data;
    end
    if (!spare_valid_q) begin
      spare_data_q <= in_data;
    end
  end

endmodule
