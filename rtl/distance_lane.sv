// Distance lane

module distance_lane
  import attr_pkg::*;
(
  input  logic         clk,
  input  logic         enable,
  input  logic [175:0] level_base,
  input  logic [47:0]  reference,
  input  logic [10:0]  rank_limit,
  input  logic [10:0]  late_limit,
  input  logic         window,
  input  logic         candidate_enable,
  input  logic [47:0]  candidate,
  input  logic [3:0]   candidate_level,
  input  logic [10:0]  candidate_offset,
  output logic         out_valid,
  output logic [33:0]  out_distance,
  output logic [10:0]  out_rank
);

  logic [10:0]      rank_start;
  logic [10:0]      rank;
  logic [2:0][15:0] span;

  logic             enable1_q;
  logic             window1_q;
  logic [10:0]      rank1_q;
  logic [2:0][15:0] span1_q;
  logic             valid2_q;
  logic [10:0]      rank2_q;
  logic [2:0][31:0] square2_q;
  logic             valid3_q;
  logic [10:0]      rank3_q;
  logic [33:0]      distance3_q;

  // rank the candidate
  assign rank_start = window ? level_base[11 * candidate_level +: 11] : rank_limit;
  assign rank = rank_start + candidate_offset;

  // take absolute differences
  for (genvar c = 0; c < 3; c++) begin : g_axis
    logic [16:0] forward;
    logic [16:0] backward;

    assign forward = {1'b0, reference[16 * c +: 16]} - {1'b0, candidate[16 * c +: 16]};
    assign backward = {1'b0, candidate[16 * c +: 16]} - {1'b0, reference[16 * c +: 16]};
    assign span[c] = forward[16] ? backward[15:0] : forward[15:0];
  end

  // register rank and spans
  always_ff @(posedge clk) begin
    if (enable) begin
      enable1_q <= candidate_enable;
      window1_q <= window;
      rank1_q <= rank;
      span1_q <= span;
    end
  end

  // Mask a window candidate by the limit of the cycle before, the one that
  // stood when its rank was formed.
  always_ff @(posedge clk) begin
    if (enable) begin
      valid2_q <= enable1_q && (!window1_q || rank1_q < late_limit);
      rank2_q <= rank1_q;
    end
  end

  // square each axis
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int c = 0; c < 3; c++) begin
        square2_q[c] <= {16'd0, span1_q[c]} * {16'd0, span1_q[c]};
      end
    end
  end

  // sum the squares
  always_ff @(posedge clk) begin
    if (enable) begin
      valid3_q <= valid2_q;
      rank3_q <= rank2_q;
      distance3_q <= {2'b00, square2_q[0]} + {2'b00, square2_q[1]} + {2'b00, square2_q[2]};
    end
  end

  assign out_valid = valid3_q;
  assign out_distance = distance3_q;
  assign out_rank = rank3_q;

endmodule
