// Nearest three

module nearest_three
  import attr_pkg::*;
#(
  parameter int TAG_BITS = 15
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  enable,
  input  logic                  in_first,
  input  logic                  in_last,
  input  logic [TAG_BITS-1:0]   in_tag,
  input  logic [LANES-1:0]      in_valid,
  input  logic [LANES*34-1:0]   in_distance,
  input  logic [LANES*11-1:0]   in_rank,
  output logic                  out_valid,
  output logic [TAG_BITS-1:0]   out_tag,
  output logic [1:0]            out_count,
  output logic [101:0]          out_distance,
  output logic [32:0]           out_rank
);

  // Order keys by distance, then rank. A masked candidate gets the all-ones
  // key, so that it sorts after every real one and carries no unwritten
  // memory data into the comparisons.
  localparam int KEY_BITS = 1 + DIST_BITS + INDEX_BITS;
  localparam int PAIRS = LANES * (LANES - 1) / 2;

  typedef logic [KEY_BITS-1:0] key_t;

  function automatic int pair(input int first, input int second);
    return first * LANES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  key_t [LANES-1:0]  key;
  logic [PAIRS-1:0]  ahead;
  logic [LANES-1:0][2:0] place;
  key_t [2:0]        best;
  logic [2:0][2:0]   older_place;
  logic [2:0][2:0]   newer_place;
  key_t [2:0]        merged;

  logic              first1_q;
  logic              last1_q;
  logic [TAG_BITS-1:0] tag1_q;
  key_t [LANES-1:0]  key1_q;
  logic [PAIRS-1:0]  ahead1_q;
  logic              first2_q;
  logic              last2_q;
  logic [TAG_BITS-1:0] tag2_q;
  key_t [2:0]        best2_q;
  key_t [2:0]        kept_q;
  logic              out_valid_q;
  logic [TAG_BITS-1:0] out_tag_q;

  // build group keys
  for (genvar lane = 0; lane < LANES; lane++) begin : g_key
    assign key[lane] = in_valid[lane] ? {1'b0, in_distance[34 * lane +: 34], in_rank[11 * lane +: 11]} : '1;
  end

  // compare every pair
  always_comb begin
    for (int first = 0; first < LANES; first++) begin
      for (int second = first + 1; second < LANES; second++) begin
        ahead[pair(first, second)] = key[first] <= key[second];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      key1_q <= key;
      ahead1_q <= ahead;
      tag1_q <= in_first ? in_tag : tag1_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first1_q <= 1'b0;
      last1_q <= 1'b0;
    end else if (enable) begin
      first1_q <= in_first;
      last1_q <= in_last;
    end
  end

  // count places within group
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      place[lane] = '0;
      for (int other = 0; other < LANES; other++) begin
        if (other < lane) begin
          place[lane] = place[lane] + {2'b00, ahead1_q[pair(other, lane)]};
        end else if (other > lane) begin
          place[lane] = place[lane] + {2'b00, !ahead1_q[pair(lane, other)]};
        end
      end
    end
  end

  // pick group best three
  always_comb begin
    for (int slot = 0; slot < 3; slot++) begin
      best[slot] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (place[lane] == 3'(slot)) begin
          best[slot] = best[slot] | key1_q[lane];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      best2_q <= best;
      tag2_q <= first1_q ? tag1_q : tag2_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first2_q <= 1'b0;
      last2_q <= 1'b0;
    end else if (enable) begin
      first2_q <= first1_q;
      last2_q <= last1_q;
    end
  end

  // merge into kept three
  always_comb begin
    for (int older = 0; older < 3; older++) begin
      older_place[older] = 3'(older);
    end
    for (int newer = 0; newer < 3; newer++) begin
      newer_place[newer] = 3'(newer);
    end
    for (int older = 0; older < 3; older++) begin
      for (int newer = 0; newer < 3; newer++) begin
        if (best2_q[newer] < kept_q[older]) begin
          older_place[older] = older_place[older] + 3'd1;
        end else begin
          newer_place[newer] = newer_place[newer] + 3'd1;
        end
      end
    end
    for (int slot = 0; slot < 3; slot++) begin
      merged[slot] = '0;
      for (int older = 0; older < 3; older++) begin
        if (older_place[older] == 3'(slot)) begin
          merged[slot] = merged[slot] | kept_q[older];
        end
      end
      for (int newer = 0; newer < 3; newer++) begin
        if (newer_place[newer] == 3'(slot)) begin
          merged[slot] = merged[slot] | best2_q[newer];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (enable) begin
      kept_q <= first2_q ? best2_q : merged;
      out_tag_q <= last2_q ? tag2_q : out_tag_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q <= 1'b0;
    end else if (enable) begin
      out_valid_q <= last2_q;
    end
  end

  // drive result
  assign out_valid = out_valid_q;
  assign out_tag = out_tag_q;
  assign out_count = {1'b0, !kept_q[0][KEY_BITS-1]} + {1'b0, !kept_q[1][KEY_BITS-1]} + {1'b0, !kept_q[2][KEY_BITS-1]};

  for (genvar slot = 0; slot < 3; slot++) begin : g_result
    logic present;

    assign present = !kept_q[slot][KEY_BITS-1];
    assign out_distance[34 * slot +: 34] = kept_q[slot][INDEX_BITS +: DIST_BITS];
    assign out_rank[11 * slot +: 11] = present ? kept_q[slot][INDEX_BITS-1:0] : 11'd0;
  end

endmodule
