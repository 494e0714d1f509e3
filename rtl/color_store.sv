// Reconstructed color store

module color_store
  import attr_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // neighbor fetch
  input  logic         fetch_load,
  input  logic [10:0]  fetch_rank,
  input  logic [1:0]   fetch_count,
  input  logic [10:0]  fetch_nrank0,
  input  logic [10:0]  fetch_nrank1,
  input  logic [10:0]  fetch_nrank2,
  output logic         fetch_ready,

  // loop
  input  logic         loop_start,
  output logic [1:0]   neighbor_count,
  output logic [29:0]  neighbor_color0,
  output logic [29:0]  neighbor_color1,
  output logic [29:0]  neighbor_color2,
  input  logic         color_valid,
  input  logic [29:0]  color_data,
  input  logic [10:0]  color_rank,
  output logic [29:0]  last_color,

  // color banks
  output logic [3:0]   color_ce,
  output logic [3:0]   color_we,
  output logic [31:0]  color_addr,
  output logic [255:0] color_wdata,
  input  logic [255:0] color_rdata
);

  localparam logic [1:0] FROM_BANK = 2'd3;
  localparam logic [2:0] STEP_IDLE = 3'd4;

  logic [10:0] fetch_nrank [3];

  // fetch plan per neighbor
  logic [2:0]  step_q;
  logic [1:0]  pick_q [3];
  logic        read_q [3];
  logic [1:0]  bank_q [3];
  logic [7:0]  word_q [3];
  logic        half_q [3];

  // bank reads
  logic        read_now;
  logic [1:0]  read_bank;
  logic [7:0]  read_word;
  logic [29:0] stored [3];
  logic [29:0] captured_q [2];

  // loop side
  logic        cycle0_q;
  logic [1:0]  loop_pick_q [3];
  logic [1:0]  count_q;
  logic [1:0]  loop_count_q;
  logic [29:0] selected [3];
  logic [1:0]  loop_bank_q;
  logic        loop_half_q;
  logic [29:0] recent_q [3];
  logic [29:0] neighbor_q [3];

  // pair write
  logic        write_pending_q;
  logic [1:0]  write_bank_q;
  logic [7:0]  write_word_q;
  logic        write_go;

  assign fetch_nrank[0] = fetch_nrank0;
  assign fetch_nrank[1] = fetch_nrank1;
  assign fetch_nrank[2] = fetch_nrank2;

  // Colors of the last three ranks come from the recent registers, older ones
  // from the banks, read one neighbor a step.
  for (genvar k = 0; k < 3; k++) begin : g_plan
    logic [10:0] distance;
    logic        near;

    assign distance = fetch_rank - fetch_nrank[k];
    assign near = (distance[10:2] == 9'd0) & (distance[1:0] != 2'd0);

    always_ff @(posedge clk) begin
      if (fetch_load) begin
        pick_q[k] <= near ? distance[1:0] - 2'd1 : FROM_BANK;
        read_q[k] <= (2'(k) < fetch_count) & !near;
        bank_q[k] <= fetch_nrank[k][2:1];
        word_q[k] <= fetch_nrank[k][10:3];
        half_q[k] <= fetch_nrank[k][0];
      end
    end
  end

  // step through the three reads
  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= STEP_IDLE;
    end else if (fetch_load) begin
      step_q <= 3'd0;
    end else if (step_q != STEP_IDLE) begin
      step_q <= step_q + 3'd1;
    end
  end

  // The last read's data reaches the loop in the cycle after fetch_ready.
  assign fetch_ready = step_q >= 3'd3;

  always_comb begin
    read_now = 1'b0;
    read_bank = bank_q[0];
    read_word = word_q[0];
    for (int k = 0; k < 3; k++) begin
      if (step_q == 3'(k)) begin
        read_now = read_q[k];
        read_bank = bank_q[k];
        read_word = word_q[k];
      end
    end
  end

  // select each neighbor's half word from its bank
  for (genvar k = 0; k < 3; k++) begin : g_stored
    logic [1:0] bank;
    logic       half;

    if (k == 2) begin : g_loop
      assign bank = loop_bank_q;
      assign half = loop_half_q;
    end else begin : g_fetch
      assign bank = bank_q[k];
      assign half = half_q[k];
    end

    assign stored[k] = color_rdata[64*bank+32*half+:COLOR_BITS];
  end

  // The two pad bits of each half word are written as zero and never read.
  logic unused_pad;

  always_comb begin
    unused_pad = 1'b0;
    for (int half = 0; half < 8; half++) begin
      unused_pad = unused_pad ^ (^color_rdata[32*half+COLOR_BITS+:2]);
    end
  end

  // Capture neighbors 0 and 1 as they arrive, because a later read of the
  // same bank replaces them. Neighbor 2 stays in its bank's read register,
  // which holds until the next read, and no read follows before cycle 0.
  always_ff @(posedge clk) begin
    if (step_q == 3'd2) begin
      captured_q[0] <= stored[0];
    end
    if (step_q == 3'd3) begin
      captured_q[1] <= stored[1];
    end
  end

  // hand the plan to the loop
  always_ff @(posedge clk) begin
    if (rst) begin
      cycle0_q <= 1'b0;
    end else begin
      cycle0_q <= loop_start;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_load) begin
      count_q <= fetch_count;
    end
  end

  always_ff @(posedge clk) begin
    if (loop_start) begin
      loop_count_q <= count_q;
      loop_pick_q <= pick_q;
      loop_bank_q <= bank_q[2];
      loop_half_q <= half_q[2];
    end
  end

  // cycle 0: neighbor colors from the recent registers or the banks
  for (genvar k = 0; k < 3; k++) begin : g_neighbor
    logic [29:0] banked;

    if (k == 2) begin : g_live
      assign banked = stored[k];
    end else begin : g_captured
      assign banked = captured_q[k];
    end

    always_comb begin
      case (loop_pick_q[k])
        2'd0: selected[k] = recent_q[0];
        2'd1: selected[k] = recent_q[1];
        2'd2: selected[k] = recent_q[2];
        default: selected[k] = banked;
      endcase
    end
  end

  // A missing neighbor repeats neighbor 0, so it adds nothing to the spread.
  // Its weight is zero, so the weighted sum does not see it either. With no
  // neighbor at all, neighbor 0 is forced to zero, because its bank register
  // may never have been written.
  always_ff @(posedge clk) begin
    if (cycle0_q) begin
      neighbor_q[0] <= (loop_count_q != 2'd0) ? selected[0] : 30'd0;
      neighbor_q[1] <= (loop_count_q >= 2'd2) ? selected[1] : selected[0];
      neighbor_q[2] <= (loop_count_q == 2'd3) ? selected[2] : selected[0];
    end
  end

  assign neighbor_count = loop_count_q;
  assign neighbor_color0 = neighbor_q[0];
  assign neighbor_color1 = neighbor_q[1];
  assign neighbor_color2 = neighbor_q[2];

  // recent colors
  always_ff @(posedge clk) begin
    if (color_valid) begin
      recent_q[2] <= recent_q[1];
      recent_q[1] <= recent_q[0];
      recent_q[0] <= color_data;
    end
  end

  assign last_color = recent_q[0];

  // An odd rank completes a pair, written whole from the two latest colors.
  always_ff @(posedge clk) begin
    if (rst) begin
      write_pending_q <= 1'b0;
    end else if (color_valid & color_rank[0]) begin
      write_pending_q <= 1'b1;
    end else if (write_go) begin
      write_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (color_valid & color_rank[0]) begin
      write_bank_q <= color_rank[2:1];
      write_word_q <= color_rank[10:3];
    end
  end

  // The write waits while a read holds its bank. Reads take at most three of
  // every four cycles, so it goes out before the next pair completes.
  assign write_go = write_pending_q & !(read_now & (read_bank == write_bank_q));

  // check the schedule
  always_ff @(posedge clk) begin
    if (!rst) begin
      // A completed pair must go out before the next one completes.
      assert (!(color_valid & color_rank[0]) | !write_pending_q | write_go);

      // A new fetch must not cut short the reads of the one before.
      assert (!fetch_load | fetch_ready);
    end
  end

  // bank ports
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic read_hit;
    logic write_hit;

    assign read_hit = read_now & (read_bank == 2'(b));
    assign write_hit = write_go & (write_bank_q == 2'(b));
    assign color_ce[b] = read_hit | write_hit;
    assign color_we[b] = write_hit;
    assign color_addr[8*b+:8] = write_hit ? write_word_q : read_word;
    assign color_wdata[64*b+:64] = {2'd0, recent_q[0], 2'd0, recent_q[1]};
  end

endmodule
