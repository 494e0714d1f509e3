// Neighbor search

module neighbor_search
  import attr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          slice_start,
  input  logic          order_done,
  input  logic [10:0]   active_points_m1,
  input  logic [175:0]  level_base,
  output logic [3:0]    pos_ce,
  output logic [31:0]   pos_addr,
  input  logic [511:0]  pos_rdata,
  output logic [1:0]    node_ce,
  output logic [15:0]   node_addr,
  input  logic [127:0]  node_rdata,
  output logic          order_ce,
  output logic [7:0]    order_addr,
  input  logic [127:0]  order_rdata,
  output logic          rec_valid,
  input  logic          rec_ready,
  output logic [10:0]   rec_rank,
  output logic [10:0]   rec_index,
  output logic [3:0]    rec_level,
  output logic          rec_last,
  output logic [1:0]    rec_count,
  output logic [10:0]   rec_nrank0,
  output logic [10:0]   rec_nrank1,
  output logic [10:0]   rec_nrank2,
  output logic [16:0]   rec_weight0,
  output logic [16:0]   rec_weight1,
  output logic [16:0]   rec_weight2
);

  // Refuse other lane counts, because the schedule hands the lanes one
  // aligned group of eight a cycle.
  if (LANES != 8) begin : g_lane_check
    $error("neighbor_search is built for eight lanes");
  end

  localparam int LANE_DELAY = 3;
  localparam int POINT_BITS = 15;
  localparam int WEIGHT_TAG_BITS = POINT_BITS + 2 + 33;
  localparam int RECORD_BITS = WEIGHT_TAG_BITS + 51;

  // Start a four-cycle slot only while a slice is searched and the record
  // buffer has room for the one record that a slot can deliver. Otherwise
  // hold at phase 0 with every register and memory enable of the search
  // frozen.
  logic [1:0] fill_q;
  logic [1:0] fill_next;
  logic       push;
  logic       pop;
  logic       busy_q;
  logic       run_q;
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      run_q <= 1'b0;
      phase_q <= 2'd0;
    end else begin
      busy_q <= order_done || (busy_q && !(pop && rec_last));
      run_q <= (run_q && phase_q != 2'd3) || (busy_q && fill_next <= 2'd1);
      phase_q <= phase_q + {1'b0, run_q};
    end
  end

  // fetch candidates
  logic [47:0]             reference;
  logic [10:0]             rank_limit;
  logic [10:0]             late_limit;
  logic                    window;
  logic [LANES-1:0]        candidate_enable;
  logic [LANES*48-1:0]     candidate;
  logic [LANES*4-1:0]      candidate_level;
  logic [LANES*11-1:0]     candidate_offset;
  logic                    group_first;
  logic                    group_last;
  logic [POINT_BITS-1:0]   point_tag;

  fetch_unit u_fetch (
    .clk              (clk),
    .rst              (rst),
    .run              (run_q),
    .phase            (phase_q),
    .slice_start      (slice_start),
    .order_done       (order_done),
    .active_points_m1 (active_points_m1),
    .pos_ce           (pos_ce),
    .pos_addr         (pos_addr),
    .pos_rdata        (pos_rdata),
    .node_ce          (node_ce),
    .node_addr        (node_addr),
    .node_rdata       (node_rdata),
    .order_ce         (order_ce),
    .order_addr       (order_addr),
    .order_rdata      (order_rdata),
    .reference        (reference),
    .rank_limit       (rank_limit),
    .late_limit       (late_limit),
    .window           (window),
    .candidate_enable (candidate_enable),
    .candidate        (candidate),
    .candidate_level  (candidate_level),
    .candidate_offset (candidate_offset),
    .group_first      (group_first),
    .group_last       (group_last),
    .point_tag        (point_tag)
  );

  // measure distances
  logic [LANES-1:0]    lane_valid;
  logic [LANES*34-1:0] lane_distance;
  logic [LANES*11-1:0] lane_rank;

  for (genvar k = 0; k < LANES; k++) begin : u_lane
    distance_lane u_distance (
      .clk              (clk),
      .enable           (run_q),
      .level_base       (level_base),
      .reference        (reference),
      .rank_limit       (rank_limit),
      .late_limit       (late_limit),
      .window           (window),
      .candidate_enable (candidate_enable[k]),
      .candidate        (candidate[48 * k +: 48]),
      .candidate_level  (candidate_level[4 * k +: 4]),
      .candidate_offset (candidate_offset[11 * k +: 11]),
      .out_valid        (lane_valid[k]),
      .out_distance     (lane_distance[34 * k +: 34]),
      .out_rank         (lane_rank[11 * k +: 11])
    );
  end

  // delay group markers to match the lanes
  logic [LANE_DELAY-1:0]  first_delay_q;
  logic [LANE_DELAY-1:0]  last_delay_q;
  logic [POINT_BITS-1:0]  tag_delay_q [LANE_DELAY];

  always_ff @(posedge clk) begin
    if (rst) begin
      first_delay_q <= '0;
      last_delay_q <= '0;
    end else if (run_q) begin
      first_delay_q <= {first_delay_q[LANE_DELAY-2:0], group_first};
      last_delay_q <= {last_delay_q[LANE_DELAY-2:0], group_last};
    end
  end

  always_ff @(posedge clk) begin
    if (run_q) begin
      tag_delay_q[0] <= point_tag;
      for (int stage = 1; stage < LANE_DELAY; stage++) begin
        tag_delay_q[stage] <= tag_delay_q[stage - 1];
      end
    end
  end

  // keep nearest three
  logic                  near_valid;
  logic [POINT_BITS-1:0] near_tag;
  logic [1:0]            near_count;
  logic [101:0]          near_distance;
  logic [32:0]           near_rank;

  nearest_three #(
    .TAG_BITS (POINT_BITS)
  ) u_nearest (
    .clk          (clk),
    .rst          (rst),
    .enable       (run_q),
    .in_first     (first_delay_q[LANE_DELAY-1]),
    .in_last      (last_delay_q[LANE_DELAY-1]),
    .in_tag       (tag_delay_q[LANE_DELAY-1]),
    .in_valid     (lane_valid),
    .in_distance  (lane_distance),
    .in_rank      (lane_rank),
    .out_valid    (near_valid),
    .out_tag      (near_tag),
    .out_count    (near_count),
    .out_distance (near_distance),
    .out_rank     (near_rank)
  );

  // compute weights
  logic                       weight_valid;
  logic [WEIGHT_TAG_BITS-1:0] weight_tag;
  logic [50:0]                weight;

  weight_unit #(
    .TAG_BITS (WEIGHT_TAG_BITS)
  ) u_weight (
    .clk         (clk),
    .rst         (rst),
    .enable      (run_q),
    .load        (phase_q == 2'd3),
    .in_valid    (near_valid),
    .in_tag      ({near_rank, near_count, near_tag}),
    .in_count    (near_count),
    .in_distance (near_distance),
    .out_valid   (weight_valid),
    .out_tag     (weight_tag),
    .out_weight  (weight)
  );

  // buffer two records
  logic [RECORD_BITS-1:0] entry_q [2];
  logic                   write_slot_q;
  logic                   read_slot_q;
  logic [10:0]            rank_q;
  logic [RECORD_BITS-1:0] head;

  assign push = weight_valid && run_q;
  assign pop = rec_valid && rec_ready;
  assign fill_next = fill_q + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= 2'd0;
      write_slot_q <= 1'b0;
      read_slot_q <= 1'b0;
    end else begin
      fill_q <= fill_next;
      write_slot_q <= write_slot_q ^ push;
      read_slot_q <= read_slot_q ^ pop;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_slot_q] <= {weight, weight_tag};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || order_done) begin
      rank_q <= 11'd0;
    end else if (pop) begin
      rank_q <= rank_q + 11'd1;
    end
  end

  assign head = entry_q[read_slot_q];
  assign rec_valid = fill_q != 2'd0;
  assign rec_rank = rank_q;
  assign rec_last = rank_q == active_points_m1;
  assign rec_index = head[10:0];
  assign rec_level = head[14:11];
  assign rec_count = head[16:15];
  assign rec_nrank0 = head[27:17];
  assign rec_nrank1 = head[38:28];
  assign rec_nrank2 = head[49:39];
  assign rec_weight0 = head[66:50];
  assign rec_weight1 = head[83:67];
  assign rec_weight2 = head[100:84];

endmodule
