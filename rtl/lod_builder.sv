// Level of detail builder

module lod_builder
  import attr_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          slice_start,
  input  logic [10:0]   active_points_m1,
  input  logic [3:0]    active_levels_m1,
  input  logic [3:0]    active_base,
  input  logic          geom_valid,
  output logic          geom_ready,
  input  logic [47:0]   geom_data,
  output logic [3:0]    pos_ce,
  output logic [3:0]    pos_we,
  output logic [31:0]   pos_addr,
  output logic [511:0]  pos_wdata,
  input  logic [511:0]  pos_rdata,
  output logic [1:0]    node_ce,
  output logic [1:0]    node_we,
  output logic [15:0]   node_addr,
  output logic [127:0]  node_wdata,
  output logic          order_ce,
  output logic          order_we,
  output logic [7:0]    order_addr,
  output logic [127:0]  order_wdata,
  output logic          ingest_busy,
  output logic          ordering_busy,
  output logic          order_done,
  output logic [175:0]  level_base
);

  typedef enum logic [2:0] {
    IDLE,
    INGEST,
    SCAN,
    DRAIN,
    FLUSH,
    DONE
  } state_t;

  state_t state_q;
  logic   ingest_end;
  logic   scan_end;
  logic [1:0] drain_q;

  // step through phases
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
    end else if (slice_start) begin
      state_q <= INGEST;
    end else begin
      case (state_q)
        INGEST: state_q <= ingest_end ? SCAN : INGEST;
        SCAN: state_q <= scan_end ? DRAIN : SCAN;
        DRAIN: state_q <= drain_q == 2'd2 ? FLUSH : DRAIN;
        FLUSH: state_q <= DONE;
        DONE: state_q <= IDLE;
        default: state_q <= IDLE;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    drain_q <= state_q == DRAIN ? drain_q + 2'd1 : 2'd0;
  end

  assign ingest_busy = state_q == INGEST;
  assign ordering_busy = state_q == SCAN || state_q == DRAIN || state_q == FLUSH || state_q == DONE;
  assign order_done = state_q == DONE;

  // take geometry words
  logic [11:0] taken_q;
  logic [11:0] taken_next;
  logic        ready_q;
  logic        take;

  assign take = geom_valid && ready_q;
  assign taken_next = taken_q + {11'd0, take};

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= slice_start || (state_q == INGEST && (take ? taken_q < {1'b0, active_points_m1} : taken_q <= {1'b0, active_points_m1}));
    end
  end

  always_ff @(posedge clk) begin
    if (slice_start) begin
      taken_q <= 12'd0;
    end else begin
      taken_q <= taken_next;
    end
  end

  assign geom_ready = ready_q;

  logic        in_valid_q;
  logic [10:0] in_index_q;
  logic [47:0] in_point_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= take;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      in_index_q <= taken_q[10:0];
      in_point_q <= geom_data;
    end
  end

  // assign the level
  logic [47:0] previous_q;
  logic [15:0] change;
  logic [3:0]  highest;
  logic [4:0]  depth;
  logic [3:0]  level;

  assign change = (in_point_q[15:0] ^ previous_q[15:0]) | (in_point_q[31:16] ^ previous_q[31:16]) | (in_point_q[47:32] ^ previous_q[47:32]);

  always_comb begin
    highest = 4'd0;
    for (int position = 0; position < 16; position++) begin
      if (change[position]) begin
        highest = 4'(position);
      end
    end
  end

  assign depth = {1'b0, active_base} - {1'b0, highest};

  always_comb begin
    if (in_index_q == 11'd0) begin
      level = 4'd0;
    end else if (change == 16'd0) begin
      level = active_levels_m1;
    end else if (depth[4]) begin
      level = 4'd0;
    end else if (depth[3:0] > active_levels_m1) begin
      level = active_levels_m1;
    end else begin
      level = depth[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      previous_q <= in_point_q;
    end
  end

  logic        level_valid_q;
  logic [10:0] level_index_q;
  logic [47:0] level_point_q;
  logic [3:0]  level_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      level_valid_q <= 1'b0;
    end else begin
      level_valid_q <= in_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid_q) begin
      level_index_q <= in_index_q;
      level_point_q <= in_point_q;
      level_q <= level;
    end
  end

  // count and find parent
  logic [10:0] count_q [MAX_LEVELS];
  logic [MAX_LEVELS-1:0] filled_q;
  logic [10:0] latest_q [1:MAX_LEVELS-1];
  logic [10:0] count;
  logic [10:0] parent;
  logic        last_point;

  assign count = count_q[level_q];
  always_comb begin
    parent = level_index_q;
    for (int entry = 1; entry < MAX_LEVELS; entry++) begin
      if (level_q == 4'(entry)) begin
        parent = latest_q[entry];
      end
    end
  end
  assign last_point = level_index_q == active_points_m1;

  always_ff @(posedge clk) begin
    if (slice_start) begin
      for (int entry = 0; entry < MAX_LEVELS; entry++) begin
        count_q[entry] <= 11'd0;
      end
      filled_q <= '0;
    end else if (level_valid_q) begin
      count_q[level_q] <= count + 11'd1;
      filled_q[level_q] <= 1'b1;
    end
  end

  // track latest point below each level
  always_ff @(posedge clk) begin
    if (level_valid_q) begin
      for (int entry = 1; entry < MAX_LEVELS; entry++) begin
        if (4'(entry) > level_q) begin
          latest_q[entry] <= level_index_q;
        end
      end
    end
  end

  assign ingest_end = level_valid_q && last_point;

  // stage position and node words
  logic [63:0] half_q [2];
  logic [10:0] entry_q [4];
  logic [7:0]  write_addr_q;
  logic [3:0]  pos_write_q;
  logic [1:0]  node_write_q;

  always_ff @(posedge clk) begin
    if (level_valid_q) begin
      half_q[level_index_q[0]] <= {1'b0, level_q, count, level_point_q};
      if (last_point && !level_index_q[0]) begin
        half_q[1] <= 64'd0;
      end
      entry_q[level_index_q[1:0]] <= parent;
      for (int entry = 0; entry < 4; entry++) begin
        if (last_point && 2'(entry) > level_index_q[1:0]) begin
          entry_q[entry] <= 11'd0;
        end
      end
      write_addr_q <= level_index_q[10:3];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pos_write_q <= 4'd0;
      node_write_q <= 2'd0;
    end else begin
      pos_write_q <= level_valid_q && (level_index_q[0] || last_point) ? 4'(1) << level_index_q[2:1] : 4'd0;
      node_write_q <= level_valid_q && (level_index_q[1:0] == 2'd3 || last_point) ? 2'(1) << level_index_q[2] : 2'd0;
    end
  end

  // scan groups once per filled level
  logic [3:0]  scan_level_q;
  logic [7:0]  scan_group_q;
  logic [10:0] scan_base_q;
  logic [10:0] base_q [MAX_LEVELS];
  logic        level_end;

  assign level_end = !filled_q[scan_level_q] || scan_group_q == active_points_m1[10:3];
  assign scan_end = state_q == SCAN && level_end && scan_level_q == active_levels_m1;

  always_ff @(posedge clk) begin
    if (state_q != SCAN) begin
      scan_level_q <= 4'd0;
      scan_group_q <= 8'd0;
      scan_base_q <= 11'd0;
    end else if (level_end) begin
      scan_level_q <= scan_level_q + 4'd1;
      scan_group_q <= 8'd0;
      scan_base_q <= scan_base_q + count_q[scan_level_q];
    end else begin
      scan_group_q <= scan_group_q + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == SCAN && scan_group_q == 8'd0) begin
      base_q[scan_level_q] <= scan_base_q;
    end
  end

  for (genvar entry = 0; entry < MAX_LEVELS; entry++) begin : g_base
    assign level_base[11 * entry +: 11] = base_q[entry];
  end

  // tag group reads
  logic       read_q;
  logic [2:0] read_valid_q;
  logic [3:0] read_level_q [3];
  logic [3:0] read_base_q [3];
  logic [7:0] read_group_q [3];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_q <= 1'b0;
      read_valid_q <= 3'd0;
    end else begin
      read_q <= state_q == SCAN && filled_q[scan_level_q];
      read_valid_q <= {read_valid_q[1:0], state_q == SCAN && filled_q[scan_level_q]};
    end
  end

  always_ff @(posedge clk) begin
    read_level_q[0] <= scan_level_q;
    read_base_q[0] <= scan_base_q[3:0];
    read_group_q[0] <= scan_group_q;
    for (int stage = 1; stage < 3; stage++) begin
      read_level_q[stage] <= read_level_q[stage - 1];
      read_base_q[stage] <= read_base_q[stage - 1];
      read_group_q[stage] <= read_group_q[stage - 1];
    end
  end

  // Place each found point in a ring of sixteen at rank mod 16, and write a
  // half as one order word once its last rank is in. This works because the
  // ranks found in one cycle are consecutive and at most eight.
  logic [7:0]  match;
  logic [3:0]  slot [8];
  logic [15:0] slot_hit;
  logic [2:0]  slot_lane [16];
  logic        half_full;
  logic        full_half;
  logic [7:0]  ring_group_q [16];
  logic [2:0]  ring_lane_q [16];
  logic        order_write_q;
  logic        order_half_q;
  logic [7:0]  order_word_q;
  logic [7:0]  order_addr_q;

  for (genvar lane = 0; lane < 8; lane++) begin : g_match
    logic [63:0] word;

    assign word = pos_rdata[64 * lane +: 64];
    assign match[lane] = read_valid_q[2] && word[62:59] == read_level_q[2] && {read_group_q[2], 3'(lane)} <= active_points_m1;
    assign slot[lane] = read_base_q[2] + word[51:48];
  end

  always_comb begin
    slot_hit = 16'd0;
    half_full = 1'b0;
    full_half = 1'b0;
    for (int entry = 0; entry < 16; entry++) begin
      slot_lane[entry] = 3'd0;
    end
    for (int lane = 0; lane < 8; lane++) begin
      if (match[lane]) begin
        slot_hit[slot[lane]] = 1'b1;
        slot_lane[slot[lane]] = 3'(lane);
        if (slot[lane][2:0] == 3'd7) begin
          half_full = 1'b1;
          full_half = slot[lane][3];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 16; entry++) begin
      if (slot_hit[entry]) begin
        ring_group_q[entry] <= read_group_q[2];
        ring_lane_q[entry] <= slot_lane[entry];
      end
    end
  end

  // Write a partial last word in the flush cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      order_write_q <= 1'b0;
    end else begin
      order_write_q <= half_full || (state_q == FLUSH && active_points_m1[2:0] != 3'd7);
    end
  end

  always_ff @(posedge clk) begin
    if (state_q == INGEST) begin
      order_word_q <= 8'd0;
    end else if (half_full) begin
      order_word_q <= order_word_q + 8'd1;
    end
    if (half_full) begin
      order_half_q <= full_half;
      order_addr_q <= order_word_q;
    end else if (state_q == FLUSH) begin
      order_half_q <= active_points_m1[3];
      order_addr_q <= order_word_q;
    end
  end

  // drive memory ports
  assign pos_ce = read_q ? 4'hf : pos_write_q;
  assign pos_we = read_q ? 4'h0 : pos_write_q;
  assign pos_addr = read_q ? {4{read_group_q[0]}} : {4{write_addr_q}};
  assign pos_wdata = {4{half_q[1], half_q[0]}};
  assign node_ce = node_write_q;
  assign node_we = node_write_q;
  assign node_addr = {2{write_addr_q}};
  assign node_wdata = {2{5'd0, entry_q[3], 5'd0, entry_q[2], 5'd0, entry_q[1], 5'd0, entry_q[0]}};
  assign order_ce = order_write_q;
  assign order_we = order_write_q;
  assign order_addr = order_addr_q;

  for (genvar entry = 0; entry < 8; entry++) begin : g_order_entry
    logic [3:0] ring;

    assign ring = {order_half_q, 3'(entry)};
    assign order_wdata[16 * entry +: 16] = {5'd0, ring_group_q[ring], ring_lane_q[ring]};
  end

endmodule
