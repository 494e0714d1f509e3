// Candidate fetch

module fetch_unit
  import attr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 run,
  input  logic [1:0]           phase,
  input  logic                 slice_start,
  input  logic                 order_done,
  input  logic [10:0]          active_points_m1,
  output logic [3:0]           pos_ce,
  output logic [31:0]          pos_addr,
  input  logic [511:0]         pos_rdata,
  output logic [1:0]           node_ce,
  output logic [15:0]          node_addr,
  input  logic [127:0]         node_rdata,
  output logic                 order_ce,
  output logic [7:0]           order_addr,
  input  logic [127:0]         order_rdata,
  output logic [47:0]          reference,
  output logic [10:0]          rank_limit,
  output logic [10:0]          late_limit,
  output logic                 window,
  output logic [LANES-1:0]     candidate_enable,
  output logic [LANES*48-1:0]  candidate,
  output logic [LANES*4-1:0]   candidate_level,
  output logic [LANES*11-1:0]  candidate_offset,
  output logic                 group_first,
  output logic                 group_last,
  output logic [14:0]          point_tag
);

  // Keep every read inside the schedule below, which uses each result before
  // the slot ends or at phase 0 ahead of any later read of that bank, so a
  // held slot loses no data. Issue slot: index at phase 0, own word and node
  // entry read at phase 1, taken at phase 3. Group slot: parent groups read
  // at phases 0 and 2. Lanes: first group, history 0 to 7, second group,
  // history 8 to 15, from phase 2 on.
  localparam logic [1:0] ISSUE = 2'd0;
  localparam logic [1:0] LANE_LOAD = 2'd1;
  localparam logic [1:0] PARENT_READY = 2'd3;

  function automatic logic [7:0] group_mask(input logic [7:0] group, input logic [10:0] last_index);
    logic [7:0] mask;
    for (int lane = 0; lane < 8; lane++) begin
      mask[lane] = group < last_index[10:3] || (group == last_index[10:3] && 3'(lane) <= last_index[2:0]);
    end
    return mask;
  endfunction

  logic        active_q;
  logic        word_ready_q;
  logic [10:0] rank_q;
  logic        issue;
  logic        order_fetch;
  logic [10:0] issue_index;

  logic        issue_valid_q;
  logic [10:0] issue_rank_q;
  logic [10:0] issue_index_q;
  logic [10:0] parent;

  logic        group_valid_q;
  logic [10:0] group_rank_q;
  logic [10:0] group_index_q;
  logic [7:0]  group_q;
  logic [3:0]  group_level_q;
  logic [47:0] group_point_q;
  logic [63:0] own_word;

  logic        lane_valid_q;
  logic [10:0] lane_index_q;
  logic [3:0]  lane_level_q;
  logic [47:0] reference_q;
  logic [10:0] rank_limit_q;
  logic [10:0] late_limit_q;
  logic        limit_ok_q;
  logic [7:0]  lower_mask_q;
  logic [7:0]  upper_mask_q;

  logic [47:0] history_q [HISTORY];
  logic [HISTORY-1:0] history_valid_q;

  logic [3:0]  pos_ce_q;
  logic [7:0]  pos_addr_q [4];
  logic [1:0]  node_ce_q;
  logic [7:0]  node_addr_q;
  logic        order_ce_q;
  logic [7:0]  order_addr_q;

  // walk the ranks
  assign issue = run && phase == ISSUE && active_q && word_ready_q;
  assign order_fetch = run && phase == ISSUE && active_q && !word_ready_q;
  assign issue_index = order_rdata[16 * rank_q[2:0] +: 11];

  always_ff @(posedge clk) begin
    if (rst || slice_start) begin
      active_q <= 1'b0;
      word_ready_q <= 1'b0;
      rank_q <= 11'd0;
    end else if (order_done) begin
      active_q <= 1'b1;
      word_ready_q <= 1'b0;
      rank_q <= 11'd0;
    end else if (issue) begin
      active_q <= rank_q != active_points_m1;
      rank_q <= rank_q + 11'd1;
    end else if (order_fetch) begin
      word_ready_q <= 1'b1;
    end
  end

  // issue a point
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid_q <= 1'b0;
    end else if (run && phase == ISSUE) begin
      issue_valid_q <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      issue_rank_q <= rank_q;
      issue_index_q <= issue_index;
    end
  end

  assign parent = node_rdata[64 * issue_index_q[2] + 16 * issue_index_q[1:0] +: 11];

  // take parent and own word
  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid_q <= 1'b0;
    end else if (run && phase == PARENT_READY) begin
      group_valid_q <= issue_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (run && phase == PARENT_READY) begin
      group_rank_q <= issue_rank_q;
      group_index_q <= issue_index_q;
      group_q <= parent[10:3];
      group_level_q <= own_word[62:59];
      group_point_q <= own_word[47:0];
    end
  end

  // Take the own word at phase 3, because the previous point's second group
  // read replaces it at phase 0.
  assign own_word = pos_rdata[64 * issue_index_q[2:0] +: 64];

  // load the lane slot
  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid_q <= 1'b0;
    end else if (run && phase == LANE_LOAD) begin
      lane_valid_q <= group_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (run && phase == LANE_LOAD) begin
      lane_index_q <= group_index_q;
      lane_level_q <= group_level_q;
      reference_q <= group_point_q;
      rank_limit_q <= group_rank_q - 11'd16;
      limit_ok_q <= group_rank_q >= 11'd16;
      lower_mask_q <= group_q == 8'd0 ? 8'd0 : group_mask(group_q - 8'd1, active_points_m1);
      upper_mask_q <= group_mask(group_q, active_points_m1);
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      late_limit_q <= rank_limit_q;
    end
  end

  // shift the rank history
  always_ff @(posedge clk) begin
    if (run && phase == LANE_LOAD && lane_valid_q) begin
      for (int entry = 0; entry < HISTORY - 1; entry++) begin
        history_q[entry] <= history_q[entry + 1];
      end
      history_q[HISTORY - 1] <= reference_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || order_done) begin
      history_valid_q <= '0;
    end else if (run && phase == LANE_LOAD && lane_valid_q) begin
      history_valid_q <= {1'b1, history_valid_q[HISTORY-1:1]};
    end
  end

  // schedule memory reads
  always_ff @(posedge clk) begin
    if (rst) begin
      pos_ce_q <= 4'd0;
      node_ce_q <= 2'd0;
      order_ce_q <= 1'b0;
    end else if (run) begin
      case (phase)
        2'd0: begin
          pos_ce_q <= issue ? 4'(1) << issue_index[2:1] : 4'd0;
          node_ce_q <= issue ? 2'(1) << issue_index[2] : 2'd0;
          order_ce_q <= issue ? rank_q[2:0] == 3'd7 && rank_q != active_points_m1 : order_fetch;
        end
        2'd1: begin
          pos_ce_q <= {4{group_valid_q}};
          node_ce_q <= 2'd0;
          order_ce_q <= 1'b0;
        end
        2'd2: begin
          pos_ce_q <= 4'd0;
        end
        default: begin
          pos_ce_q <= {4{issue_valid_q && parent[10:3] != 8'd0}};
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (run) begin
      case (phase)
        2'd0: begin
          for (int bank = 0; bank < 4; bank++) begin
            pos_addr_q[bank] <= issue_index[10:3];
          end
          node_addr_q <= issue_index[10:3];
          order_addr_q <= issue ? rank_q[10:3] + 8'd1 : rank_q[10:3];
        end
        2'd1: begin
          for (int bank = 0; bank < 4; bank++) begin
            pos_addr_q[bank] <= group_q;
          end
        end
        2'd3: begin
          for (int bank = 0; bank < 4; bank++) begin
            pos_addr_q[bank] <= parent[10:3] - 8'd1;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // Gate every enable by run, because a held slot must not read.
  assign pos_ce = pos_ce_q & {4{run}};
  assign node_ce = node_ce_q & {2{run}};
  assign order_ce = order_ce_q & run;
  assign pos_addr = {pos_addr_q[3], pos_addr_q[2], pos_addr_q[1], pos_addr_q[0]};
  assign node_addr = {node_addr_q, node_addr_q};
  assign order_addr = order_addr_q;

  // select lane candidates
  assign window = !phase[0];
  assign reference = reference_q;
  assign rank_limit = rank_limit_q;
  assign late_limit = late_limit_q;
  assign group_first = lane_valid_q && phase == 2'd2;
  assign group_last = lane_valid_q && phase == 2'd1;
  assign point_tag = {lane_level_q, lane_index_q};

  for (genvar lane = 0; lane < LANES; lane++) begin : g_candidate
    logic [63:0] word;
    logic [47:0] past;

    assign word = pos_rdata[64 * lane +: 64];
    assign past = phase[1] ? history_q[lane] : history_q[8 + lane];

    always_comb begin
      case (phase)
        2'd2: candidate_enable[lane] = lane_valid_q && limit_ok_q && lower_mask_q[lane];
        2'd3: candidate_enable[lane] = lane_valid_q && history_valid_q[lane];
        2'd0: candidate_enable[lane] = lane_valid_q && limit_ok_q && upper_mask_q[lane];
        default: candidate_enable[lane] = lane_valid_q && history_valid_q[8 + lane];
      endcase
    end

    assign candidate[48 * lane +: 48] = window ? word[47:0] : past;
    assign candidate_level[4 * lane +: 4] = word[62:59];
    assign candidate_offset[11 * lane +: 11] = window ? word[58:48] : {7'd0, !phase[1], 3'(lane)};
  end

endmodule
