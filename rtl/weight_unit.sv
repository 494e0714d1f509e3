// Weight unit

module weight_unit
  import attr_pkg::*;
#(
  parameter int TAG_BITS = 50
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                enable,
  input  logic                load,
  input  logic                in_valid,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic [1:0]          in_count,
  input  logic [101:0]        in_distance,
  output logic                out_valid,
  output logic [TAG_BITS-1:0] out_tag,
  output logic [50:0]         out_weight
);

  // Each stage keeps one point for a four-cycle slot. It takes the point of
  // the stage before it in the load cycle and works on it in that cycle and
  // the three that follow.
  localparam int STAGES = 4;
  localparam int QUOTIENT_SPAN = 40;

  // define restoring steps
  function automatic logic [34:0] quotient_step(input logic [33:0] remainder, input logic next_bit, input logic [33:0] divisor);
    logic [34:0] trial;
    logic [35:0] difference;
    logic [34:0] result;
    trial = {remainder, next_bit};
    difference = {1'b0, trial} - {2'b00, divisor};
    result = difference[35] ? {1'b0, trial[33:0]} : {1'b1, difference[33:0]};
    return result;
  endfunction

  function automatic logic [17:0] reciprocal_step(input logic [16:0] remainder, input logic [16:0] sum);
    logic [17:0] trial;
    logic [18:0] difference;
    logic [17:0] result;
    trial = {remainder, 1'b0};
    difference = {1'b0, trial} - {2'b00, sum};
    result = difference[18] ? {1'b0, trial[16:0]} : {1'b1, difference[16:0]};
    return result;
  endfunction

  logic [1:0] step_q;

  // count slot cycles
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= 2'd0;
    end else if (enable) begin
      step_q <= load ? 2'd1 : step_q + 2'd1;
    end
  end

  // divide q1 = 32768 d0 / d1 and q2 = 32768 d0 / d2
  wire [33:0]            remainder1_out [STAGES];
  wire [33:0]            remainder2_out [STAGES];
  wire [33:0]            divisor1_out [STAGES];
  wire [33:0]            divisor2_out [STAGES];
  wire [QUOTIENT_SPAN-1:0] quotient1_all;
  wire [QUOTIENT_SPAN-1:0] quotient2_all;
  wire [STAGES-1:0]      divide_valid;
  wire [STAGES-1:0]      divide_zero;
  wire [1:0]             divide_count [STAGES];
  wire [TAG_BITS-1:0]    divide_tag [STAGES];

  for (genvar j = 0; j < STAGES; j++) begin : g_divide
    localparam int WIDTH = 4 * (j + 1);
    localparam int BASE = 2 * j * (j + 1);

    logic [33:0]         remainder1_in;
    logic [33:0]         remainder2_in;
    logic                next_bit;
    logic [33:0]         divisor1_in;
    logic [33:0]         divisor2_in;
    logic [34:0]         step1;
    logic [34:0]         step2;

    logic                valid_q;
    logic                zero_q;
    logic [1:0]          count_q;
    logic [TAG_BITS-1:0] tag_q;
    logic [33:0]         remainder1_q;
    logic [33:0]         remainder2_q;
    logic [33:0]         divisor1_q;
    logic [33:0]         divisor2_q;
    logic [3:0]          fresh1_q;
    logic [3:0]          fresh2_q;

    // select step operands
    if (j == 0) begin : g_head
      assign remainder1_in = load ? {1'b0, in_distance[33:1]} : remainder1_q;
      assign remainder2_in = load ? {1'b0, in_distance[33:1]} : remainder2_q;
      assign next_bit = load & in_distance[0];
      assign divisor1_in = load ? in_distance[67:34] : divisor1_q;
      assign divisor2_in = load ? in_distance[101:68] : divisor2_q;
    end else begin : g_tail
      assign remainder1_in = load ? remainder1_out[j-1] : remainder1_q;
      assign remainder2_in = load ? remainder2_out[j-1] : remainder2_q;
      assign next_bit = 1'b0;
      assign divisor1_in = load ? divisor1_out[j-1] : divisor1_q;
      assign divisor2_in = load ? divisor2_out[j-1] : divisor2_q;
    end

    assign step1 = quotient_step(remainder1_in, next_bit, divisor1_in);
    assign step2 = quotient_step(remainder2_in, next_bit, divisor2_in);

    always_ff @(posedge clk) begin
      if (enable) begin
        remainder1_q <= step1[33:0];
        remainder2_q <= step2[33:0];
        divisor1_q <= divisor1_in;
        divisor2_q <= divisor2_in;
        fresh1_q <= load ? {3'b000, step1[34]} : {fresh1_q[2:0], step1[34]};
        fresh2_q <= load ? {3'b000, step2[34]} : {fresh2_q[2:0], step2[34]};
      end
    end

    // carry earlier quotient bits
    if (j == 0) begin : g_first_bits
      assign quotient1_all[BASE +: WIDTH] = fresh1_q;
      assign quotient2_all[BASE +: WIDTH] = fresh2_q;
    end else begin : g_later_bits
      localparam int PRIOR = 2 * (j - 1) * j;

      logic [4*j-1:0] prior1_q;
      logic [4*j-1:0] prior2_q;

      always_ff @(posedge clk) begin
        if (enable && load) begin
          prior1_q <= quotient1_all[PRIOR +: 4 * j];
          prior2_q <= quotient2_all[PRIOR +: 4 * j];
        end
      end

      assign quotient1_all[BASE +: WIDTH] = {prior1_q, fresh1_q};
      assign quotient2_all[BASE +: WIDTH] = {prior2_q, fresh2_q};
    end

    // carry point flags
    if (j == 0) begin : g_head_point
      always_ff @(posedge clk) begin
        if (enable && load) begin
          zero_q <= in_distance[33:0] == 34'd0;
          count_q <= in_count;
          tag_q <= in_tag;
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (enable && load) begin
          valid_q <= in_valid;
        end
      end
    end else begin : g_tail_point
      always_ff @(posedge clk) begin
        if (enable && load) begin
          zero_q <= divide_zero[j-1];
          count_q <= divide_count[j-1];
          tag_q <= divide_tag[j-1];
        end
      end

      always_ff @(posedge clk) begin
        if (rst) begin
          valid_q <= 1'b0;
        end else if (enable && load) begin
          valid_q <= divide_valid[j-1];
        end
      end
    end

    assign remainder1_out[j] = remainder1_q;
    assign remainder2_out[j] = remainder2_q;
    assign divisor1_out[j] = divisor1_q;
    assign divisor2_out[j] = divisor2_q;
    assign divide_valid[j] = valid_q;
    assign divide_zero[j] = zero_q;
    assign divide_count[j] = count_q;
    assign divide_tag[j] = tag_q;
  end

  // form sum S = 32768 + q1 + q2
  logic [15:0] quotient1;
  logic [15:0] quotient2;
  logic [15:0] share1;
  logic [15:0] share2;
  logic [16:0] sum;

  assign quotient1 = quotient1_all[QUOTIENT_SPAN-16 +: 16];
  assign quotient2 = quotient2_all[QUOTIENT_SPAN-16 +: 16];

  // Zero both shares for a duplicated nearest neighbor or a single one, so
  // that S = 32768 and v = 65536 gives w0 the whole weight.
  assign share1 = (divide_count[STAGES-1] >= 2'd2 && !divide_zero[STAGES-1]) ? quotient1 : 16'd0;
  assign share2 = (divide_count[STAGES-1] == 2'd3 && !divide_zero[STAGES-1]) ? quotient2 : 16'd0;
  assign sum = 17'd32768 + {1'b0, share1} + {1'b0, share2};

  logic                first_valid_q;
  logic                first_none_q;
  logic                first_one_q;
  logic [TAG_BITS-1:0] first_tag_q;
  logic [15:0]         first_share1_q;
  logic [15:0]         first_share2_q;
  logic [16:0]         first_sum_q;
  logic [16:0]         first_remainder_q;
  logic [5:0]          first_bits_q;
  logic [17:0]         first_step_a;
  logic [17:0]         first_step_b;

  // divide v = 2^31 / S, bits 15 to 10
  assign first_step_a = reciprocal_step(first_remainder_q, first_sum_q);
  assign first_step_b = reciprocal_step(first_step_a[16:0], first_sum_q);

  always_ff @(posedge clk) begin
    if (enable) begin
      if (load) begin
        first_none_q <= divide_count[STAGES-1] == 2'd0;
        first_one_q <= share1 == 16'd0 && share2 == 16'd0;
        first_tag_q <= divide_tag[STAGES-1];
        first_share1_q <= share1;
        first_share2_q <= share2;
        first_sum_q <= sum;
        first_remainder_q <= 17'd32768;
        first_bits_q <= 6'd0;
      end else begin
        first_remainder_q <= first_step_b[16:0];
        first_bits_q <= {first_bits_q[3:0], first_step_a[17], first_step_b[17]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid_q <= 1'b0;
    end else if (enable && load) begin
      first_valid_q <= divide_valid[STAGES-1];
    end
  end

  logic                second_valid_q;
  logic                second_none_q;
  logic                second_one_q;
  logic [TAG_BITS-1:0] second_tag_q;
  logic [15:0]         second_share1_q;
  logic [15:0]         second_share2_q;
  logic [16:0]         second_sum_q;
  logic [16:0]         second_remainder_q;
  logic [13:0]         second_bits_q;
  logic [16:0]         second_remainder_in;
  logic [16:0]         second_sum_in;
  logic [17:0]         second_step_a;
  logic [17:0]         second_step_b;

  // divide v, bits 9 to 2
  assign second_remainder_in = load ? first_remainder_q : second_remainder_q;
  assign second_sum_in = load ? first_sum_q : second_sum_q;
  assign second_step_a = reciprocal_step(second_remainder_in, second_sum_in);
  assign second_step_b = reciprocal_step(second_step_a[16:0], second_sum_in);

  always_ff @(posedge clk) begin
    if (enable) begin
      second_remainder_q <= second_step_b[16:0];
      second_sum_q <= second_sum_in;
      if (load) begin
        second_none_q <= first_none_q;
        second_one_q <= first_one_q;
        second_tag_q <= first_tag_q;
        second_share1_q <= first_share1_q;
        second_share2_q <= first_share2_q;
        second_bits_q <= {first_bits_q, 6'd0, second_step_a[17], second_step_b[17]};
      end else begin
        second_bits_q <= {second_bits_q[13:8], second_bits_q[5:0], second_step_a[17], second_step_b[17]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      second_valid_q <= 1'b0;
    end else if (enable && load) begin
      second_valid_q <= first_valid_q;
    end
  end

  logic                third_valid_q;
  logic                third_none_q;
  logic [TAG_BITS-1:0] third_tag_q;
  logic [15:0]         third_share1_q;
  logic [15:0]         third_share2_q;
  logic [16:0]         reciprocal_q;
  logic [17:0]         third_step_a;
  logic [17:0]         third_step_b;
  logic [15:0]         share;
  logic [24:0]         upper_product;
  logic [23:0]         lower_product;
  logic [24:0]         upper_q;
  logic [23:0]         lower_q;
  logic [32:0]         product;
  logic [16:0]         weight1_q;
  logic [16:0]         weight_q [3];
  logic                out_valid_q;
  logic [TAG_BITS-1:0] out_tag_q;

  // divide v, bits 1 and 0
  assign third_step_a = reciprocal_step(second_remainder_q, second_sum_q);
  assign third_step_b = reciprocal_step(third_step_a[16:0], second_sum_q);

  // Split the products qk v at bit 8 of v, so that one cycle holds the short
  // multiplies and the next the add.
  assign share = (step_q == 2'd1) ? third_share1_q : third_share2_q;
  assign upper_product = {9'd0, share} * {16'd0, reciprocal_q[16:8]};
  assign lower_product = {8'd0, share} * {16'd0, reciprocal_q[7:0]};
  assign product = {upper_q, 8'd0} + {9'd0, lower_q};

  always_ff @(posedge clk) begin
    if (enable) begin
      if (load) begin
        third_none_q <= second_none_q;
        third_tag_q <= second_tag_q;
        third_share1_q <= second_share1_q;
        third_share2_q <= second_share2_q;
        reciprocal_q <= second_one_q ? 17'd65536 : {1'b0, second_bits_q, third_step_a[17], third_step_b[17]};
      end
      upper_q <= upper_product;
      lower_q <= lower_product;
      if (step_q == 2'd2) begin
        weight1_q <= product[31:15];
      end
      if (step_q == 2'd3) begin
        weight_q[0] <= third_none_q ? 17'd0 : reciprocal_q;
        weight_q[1] <= weight1_q;
        weight_q[2] <= product[31:15];
        out_tag_q <= third_tag_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      third_valid_q <= 1'b0;
      out_valid_q <= 1'b0;
    end else if (enable) begin
      if (load) begin
        third_valid_q <= second_valid_q;
      end
      if (step_q == 2'd3) begin
        out_valid_q <= third_valid_q;
      end else if (load) begin
        out_valid_q <= 1'b0;
      end
    end
  end

  // drive weights
  assign out_valid = out_valid_q;
  assign out_tag = out_tag_q;
  assign out_weight = {weight_q[2], weight_q[1], weight_q[0]};

endmodule
