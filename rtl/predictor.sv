// Color predictor and reconstruction

module predictor
  import attr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // neighbor records
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [10:0] rec_rank,
  input  logic [10:0] rec_index,
  input  logic [3:0]  rec_level,
  input  logic        rec_last,
  input  logic [1:0]  rec_count,
  input  logic [10:0] rec_nrank0,
  input  logic [10:0] rec_nrank1,
  input  logic [10:0] rec_nrank2,
  input  logic [16:0] rec_weight0,
  input  logic [16:0] rec_weight1,
  input  logic [16:0] rec_weight2,

  // residuals
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [47:0] res_data,
  input  logic [9:0]  active_threshold,

  // color store
  output logic        fetch_load,
  output logic [10:0] fetch_rank,
  output logic [1:0]  fetch_count,
  output logic [10:0] fetch_nrank0,
  output logic [10:0] fetch_nrank1,
  output logic [10:0] fetch_nrank2,
  input  logic        fetch_ready,
  output logic        loop_start,
  input  logic [1:0]  neighbor_count,
  input  logic [29:0] neighbor_color0,
  input  logic [29:0] neighbor_color1,
  input  logic [29:0] neighbor_color2,
  output logic        color_valid,
  output logic [29:0] color_data,
  output logic [10:0] color_rank,
  input  logic [29:0] last_color,

  // colors out
  output logic        pred_valid,
  input  logic        pred_ready,
  output logic [63:0] pred_data
);

  localparam int SUM_BITS = 26;
  localparam int DIGITS = 5;
  localparam int ROWS = 3 * DIGITS + 1;
  localparam int LEVELS = 6;
  localparam int LOW_BITS = 3;

  // Rows left after a number of 3:2 compression levels.
  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  // record queue
  logic        queue_valid_q;
  logic [10:0] queue_rank_q;
  logic [10:0] queue_index_q;
  logic [3:0]  queue_level_q;
  logic        queue_last_q;
  logic [1:0]  queue_count_q;
  logic [10:0] queue_nrank_q [3];
  logic [16:0] queue_weight_q [3];

  // fetch stage
  logic        fetch_valid_q;
  logic [10:0] fetch_rank_q;
  logic [10:0] fetch_index_q;
  logic [3:0]  fetch_level_q;
  logic        fetch_last_q;
  logic [16:0] fetch_weight_q [3];
  logic [17:1] fetch_triple_q [3];

  // loop
  logic        busy_q;
  logic [1:0]  phase_q;
  logic        complete;
  logic        output_free;
  logic [10:0] loop_rank_q;
  logic [10:0] loop_index_q;
  logic [3:0]  loop_level_q;
  logic        loop_last_q;
  logic [16:0] loop_weight_q [3];
  logic [17:1] loop_triple_q [3];
  logic [43:0] residual_q;

  // cycle 1 and 2 results
  logic [29:0]         neighbor [3];
  logic [SUM_BITS-1:0] sum_next [3];
  logic [SUM_BITS-1:0] carry_next [3];
  logic [9:0]          spread_next [3];
  logic [SUM_BITS-LOW_BITS-1:0] sum_q [3];
  logic [SUM_BITS-LOW_BITS-1:0] carry_q [3];
  logic [9:0]          spread_q [3];
  logic [29:0]         prediction_next;
  logic [29:0]         prediction_q;

  // output register
  logic        pred_valid_q;
  logic [10:0] out_index_q;
  logic [3:0]  out_level_q;
  logic        out_last_q;

  // Bits 47:44 of a residual word carry nothing.
  logic unused_residual;

  assign unused_residual = ^res_data[47:44];

  assign neighbor[0] = neighbor_color0;
  assign neighbor[1] = neighbor_color1;
  assign neighbor[2] = neighbor_color2;

  // take a record while the queue is empty
  assign rec_ready = !queue_valid_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid_q <= 1'b0;
    end else if (rec_valid & rec_ready) begin
      queue_valid_q <= 1'b1;
    end else if (fetch_load) begin
      queue_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_valid & rec_ready) begin
      queue_rank_q <= rec_rank;
      queue_index_q <= rec_index;
      queue_level_q <= rec_level;
      queue_last_q <= rec_last;
      queue_count_q <= rec_count;
      queue_nrank_q[0] <= rec_nrank0;
      queue_nrank_q[1] <= rec_nrank1;
      queue_nrank_q[2] <= rec_nrank2;
      queue_weight_q[0] <= rec_weight0;
      queue_weight_q[1] <= rec_weight1;
      queue_weight_q[2] <= rec_weight2;
    end
  end

  // Load the fetch stage only once the point ahead has entered the loop, so
  // that every color older than the last three is in the banks when it is read.
  assign fetch_load = queue_valid_q & (!fetch_valid_q | loop_start);
  assign fetch_rank = queue_rank_q;
  assign fetch_count = queue_count_q;
  assign fetch_nrank0 = queue_nrank_q[0];
  assign fetch_nrank1 = queue_nrank_q[1];
  assign fetch_nrank2 = queue_nrank_q[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid_q <= 1'b0;
    end else if (fetch_load) begin
      fetch_valid_q <= 1'b1;
    end else if (loop_start) begin
      fetch_valid_q <= 1'b0;
    end
  end

  // Precompute three times each weight for the radix-4 products. Bit 0 of the
  // triple equals bit 0 of the weight, so it is not stored twice.
  always_ff @(posedge clk) begin
    if (fetch_load) begin
      fetch_rank_q <= queue_rank_q;
      fetch_index_q <= queue_index_q;
      fetch_level_q <= queue_level_q;
      fetch_last_q <= queue_last_q;
      for (int k = 0; k < 3; k++) begin
        fetch_weight_q[k] <= queue_weight_q[k];
        fetch_triple_q[k] <= 17'(({1'b0, queue_weight_q[k]} + {queue_weight_q[k], 1'b0}) >> 1);
      end
    end
  end

  // start a point when its colors, its residual and an output slot are ready
  assign output_free = !pred_valid_q | pred_ready;
  assign complete = busy_q & (phase_q == 2'd3) & output_free;
  assign loop_start = fetch_valid_q & fetch_ready & res_valid & (!busy_q | complete);
  assign res_ready = loop_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      phase_q <= 2'd0;
    end else if (loop_start) begin
      busy_q <= 1'b1;
      phase_q <= 2'd0;
    end else begin
      if (complete) begin
        busy_q <= 1'b0;
      end
      if (busy_q & (phase_q != 2'd3)) begin
        phase_q <= phase_q + 2'd1;
      end
    end
  end

  // cycle 0: residual and record enter the loop
  always_ff @(posedge clk) begin
    if (loop_start) begin
      residual_q <= res_data[43:0];
      loop_rank_q <= fetch_rank_q;
      loop_index_q <= fetch_index_q;
      loop_level_q <= fetch_level_q;
      loop_last_q <= fetch_last_q;
      for (int k = 0; k < 3; k++) begin
        loop_weight_q[k] <= fetch_weight_q[k];
        loop_triple_q[k] <= fetch_triple_q[k];
      end
    end
  end

  // cycle 1: products in carry-save form and the spread
  for (genvar c = 0; c < 3; c++) begin : g_component
    logic [SUM_BITS-1:0] partial [ROWS];
    logic [9:0]          first;
    logic [9:0]          second;
    logic [9:0]          third;
    logic [9:0]          high;
    logic [9:0]          low;
    logic                first_over_second;
    logic                first_over_third;
    logic                second_over_third;

    // select one multiple of the weight per radix-4 digit of the color
    for (genvar k = 0; k < 3; k++) begin : g_neighbor
      for (genvar j = 0; j < DIGITS; j++) begin : g_digit
        logic [1:0]  digit;
        logic [17:0] multiple;

        assign digit = neighbor[k][10*c+2*j+1:10*c+2*j];
        assign multiple = digit[1] ? (digit[0] ? {loop_triple_q[k], loop_weight_q[k][0]} : {loop_weight_q[k], 1'b0})
                                   : (digit[0] ? {1'b0, loop_weight_q[k]} : 18'd0);
        assign partial[DIGITS*k+j] = SUM_BITS'(multiple) << (2 * j);
      end
    end

    // rounding term of the weighted sum
    assign partial[ROWS-1] = SUM_BITS'(32768);

    // reduce the rows to a sum and a carry vector
    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int IN_ROWS = rows_after(level);
      localparam int OUT_ROWS = rows_after(level + 1);
      logic [SUM_BITS-1:0] row_in [IN_ROWS];
      logic [SUM_BITS-1:0] row_out [OUT_ROWS];

      if (level == 0) begin : g_first
        assign row_in = partial;
      end else begin : g_next
        assign row_in = g_level[level-1].row_out;
      end

      for (genvar group = 0; group < IN_ROWS / 3; group++) begin : g_group
        logic [SUM_BITS-1:0] in0;
        logic [SUM_BITS-1:0] in1;
        logic [SUM_BITS-1:0] in2;

        assign in0 = row_in[3*group];
        assign in1 = row_in[3*group+1];
        assign in2 = row_in[3*group+2];
        assign row_out[2*group] = in0 ^ in1 ^ in2;
        assign row_out[2*group+1] = ((in0 & in1) | (in0 & in2) | (in1 & in2)) << 1;
      end

      for (genvar rest = 0; rest < IN_ROWS % 3; rest++) begin : g_rest
        assign row_out[2*(IN_ROWS/3)+rest] = row_in[3*(IN_ROWS/3)+rest];
      end
    end

    assign sum_next[c] = g_level[LEVELS-1].row_out[0];
    assign carry_next[c] = g_level[LEVELS-1].row_out[1];

    // compare the three neighbors in parallel
    assign first = neighbor[0][10*c+9:10*c];
    assign second = neighbor[1][10*c+9:10*c];
    assign third = neighbor[2][10*c+9:10*c];
    assign first_over_second = first >= second;
    assign first_over_third = first >= third;
    assign second_over_third = second >= third;
    assign high = (first_over_second & first_over_third) ? first : (second_over_third ? second : third);
    assign low = (!first_over_second & !first_over_third) ? first : (!second_over_third ? second : third);

    assign spread_next[c] = high - low;
  end

  // The carry vector's low bits are always zero, so the sum's low bits never
  // carry into the prediction and are not kept.
  logic unused_low;

  always_comb begin
    unused_low = 1'b0;
    for (int c = 0; c < 3; c++) begin
      unused_low = unused_low ^ (^sum_next[c][LOW_BITS-1:0]) ^ (^carry_next[c][LOW_BITS-1:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (busy_q & (phase_q == 2'd1)) begin
      for (int c = 0; c < 3; c++) begin
        sum_q[c] <= sum_next[c][SUM_BITS-1:LOW_BITS];
        carry_q[c] <= carry_next[c][SUM_BITS-1:LOW_BITS];
      end
      spread_q <= spread_next;
    end
  end

  // cycle 2: weighted sum and the choice of predictor
  logic       spread_over;
  logic [1:0] index;
  logic       use_index;
  logic [29:0] indexed;

  assign spread_over = (spread_q[0] > active_threshold) | (spread_q[1] > active_threshold)
                     | (spread_q[2] > active_threshold);
  assign index = residual_q[43:42];
  assign use_index = spread_over & (index != 2'd0) & (index <= neighbor_count);
  assign indexed = index[1] ? (index[0] ? neighbor[2] : neighbor[1]) : neighbor[0];

  // The weights sum to at most 65536, so the total stays below 2^26.
  for (genvar c = 0; c < 3; c++) begin : g_weighted
    logic [COMP_BITS-1:0] weighted;

    assign weighted = COMP_BITS'((sum_q[c] + carry_q[c]) >> (16 - LOW_BITS));
    assign prediction_next[10*c+9:10*c] = use_index ? indexed[10*c+9:10*c] : weighted;
  end

  always_ff @(posedge clk) begin
    if (busy_q & (phase_q == 2'd2)) begin
      prediction_q <= prediction_next;
    end
  end

  // cycle 3: residual add and clip
  for (genvar c = 0; c < 3; c++) begin : g_clip
    logic signed [RESIDUAL_BITS:0] total;

    assign total = $signed({5'd0, prediction_q[10*c+9:10*c]}) + $signed(residual_q[RESIDUAL_BITS*c+:RESIDUAL_BITS]);
    assign color_data[10*c+9:10*c] = total[14] ? 10'd0 : ((total > 15'sd1023) ? 10'd1023 : total[9:0]);
  end

  assign color_valid = complete;
  assign color_rank = loop_rank_q;

  // output register
  always_ff @(posedge clk) begin
    if (rst) begin
      pred_valid_q <= 1'b0;
    end else if (complete) begin
      pred_valid_q <= 1'b1;
    end else if (pred_ready) begin
      pred_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      out_index_q <= loop_index_q;
      out_level_q <= loop_level_q;
      out_last_q <= loop_last_q;
    end
  end

  // The color field is the color store's latest color, written at the same edge.
  assign pred_valid = pred_valid_q;
  assign pred_data = {out_last_q, 18'd0, out_level_q, out_index_q, last_color};

endmodule
