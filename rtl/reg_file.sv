// Register file, core side

module reg_file
  import attr_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        req_level,
  input  logic        hold_write,
  input  logic [5:0]  hold_addr,
  input  logic [31:0] hold_wdata,
  output logic        ack_level,
  output logic [31:0] read_data,
  output logic        irq_level,
  input  logic        ingest_busy,
  input  logic        ordering_busy,
  input  logic        slice_done,
  output logic        slice_start,
  output logic        slice_active,
  output logic [10:0] active_points_m1,
  output logic [3:0]  active_levels_m1,
  output logic [3:0]  active_base,
  output logic [9:0]  active_threshold
);

  localparam logic [5:0] ADDR_CONTROL    = 6'h00;
  localparam logic [5:0] ADDR_POINTS     = 6'h01;
  localparam logic [5:0] ADDR_LEVELS     = 6'h02;
  localparam logic [5:0] ADDR_BASE       = 6'h03;
  localparam logic [5:0] ADDR_THRESHOLD  = 6'h04;
  localparam logic [5:0] ADDR_STATUS     = 6'h05;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h06;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h07;
  localparam logic [5:0] ADDR_SLICES     = 6'h08;
  localparam logic [5:0] ADDR_REVISION   = 6'h09;

  localparam logic [10:0] POINTS_DEFAULT    = 11'd2047;
  localparam logic [3:0]  LEVELS_DEFAULT    = 4'd15;
  localparam logic [3:0]  BASE_DEFAULT      = 4'd15;
  localparam logic [9:0]  THRESHOLD_DEFAULT = 10'd1023;

  localparam logic [1:0] PHASE_IDLE       = 2'd0;
  localparam logic [1:0] PHASE_INGEST     = 2'd1;
  localparam logic [1:0] PHASE_ORDERING   = 2'd2;
  localparam logic [1:0] PHASE_PREDICTION = 2'd3;

  // Synchronize the request level
  logic req_seen;

  sync_cell u_req_sync (
    .clk (clk),
    .d   (req_level),
    .q   (req_seen)
  );

  // Take a request only when it is seen in two cycles running
  // The request gate can leave a pulse shorter than a core cycle when cfg_rst_n rises just after the port's
  // reset synchronizer has taken it, and such a pulse must never start an access.
  logic req_held_q;

  always_ff @(posedge clk) begin
    req_held_q <= req_seen;
  end

  // Capture the held access once the request is seen
  // The fields settled three cycles before the request was taken, so they cross straight into flops that it enables.
  logic        ack_q;
  logic        perform_q;
  logic        capture;
  logic        command_write_q;
  logic [5:0]  command_addr_q;
  logic [10:0] command_wdata_q;

  assign capture = req_seen & req_held_q & ~ack_q & ~perform_q & ~rst;

  always_ff @(posedge clk) begin
    if (capture) begin
      command_write_q <= hold_write;
      command_addr_q <= hold_addr;
      command_wdata_q <= hold_wdata[10:0];
    end
  end

  // Perform it in the next cycle, then acknowledge until the request falls
  logic write_access;
  logic read_access;

  always_ff @(posedge clk) begin
    if (rst) begin
      perform_q <= 1'b0;
    end
    else begin
      perform_q <= capture;
    end
  end

  // The acknowledge level has no reset and falls only with the request. A core reset therefore never
  // withdraws an acknowledge that the port may already have seen, and never lets the access run twice.
  always_ff @(posedge clk) begin
    if (perform_q && !rst) begin
      ack_q <= 1'b1;
    end
    else if (!req_seen) begin
      ack_q <= 1'b0;
    end
  end

  assign write_access = perform_q & command_write_q & ~rst;
  assign read_access  = perform_q & ~command_write_q & ~rst;

  // Decode writes
  logic write_control;
  logic write_points;
  logic write_levels;
  logic write_base;
  logic write_threshold;
  logic write_status;
  logic write_irq_status;
  logic write_irq_enable;

  assign write_control    = write_access & (command_addr_q == ADDR_CONTROL);
  assign write_points     = write_access & (command_addr_q == ADDR_POINTS);
  assign write_levels     = write_access & (command_addr_q == ADDR_LEVELS);
  assign write_base       = write_access & (command_addr_q == ADDR_BASE);
  assign write_threshold  = write_access & (command_addr_q == ADDR_THRESHOLD);
  assign write_status     = write_access & (command_addr_q == ADDR_STATUS);
  assign write_irq_status = write_access & (command_addr_q == ADDR_IRQ_STATUS);
  assign write_irq_enable = write_access & (command_addr_q == ADDR_IRQ_ENABLE);

  // Shadow set
  logic [10:0] points_q;
  logic [3:0]  levels_q;
  logic [3:0]  base_q;
  logic [9:0]  threshold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      points_q <= POINTS_DEFAULT;
      levels_q <= LEVELS_DEFAULT;
      base_q <= BASE_DEFAULT;
      threshold_q <= THRESHOLD_DEFAULT;
    end
    else begin
      if (write_points) begin
        points_q <= command_wdata_q[10:0];
      end
      if (write_levels) begin
        levels_q <= command_wdata_q[3:0];
      end
      if (write_base) begin
        base_q <= command_wdata_q[3:0];
      end
      if (write_threshold) begin
        threshold_q <= command_wdata_q[9:0];
      end
    end
  end

  // Start outcomes, checked in order
  logic start_write;
  logic start_reject;
  logic start_ignore;
  logic start_accept;
  logic pending_q;
  logic points_written_q;

  assign start_write  = write_control & command_wdata_q[0];
  assign start_reject = start_write & pending_q;
  assign start_ignore = start_write & ~pending_q & ~points_written_q;
  assign start_accept = start_write & ~pending_q & points_written_q;

  // Pending set
  logic [10:0] pending_points_q;
  logic [3:0]  pending_levels_q;
  logic [3:0]  pending_base_q;
  logic [9:0]  pending_threshold_q;

  always_ff @(posedge clk) begin
    if (start_accept) begin
      pending_points_q <= points_q;
      pending_levels_q <= levels_q;
      pending_base_q <= base_q;
      pending_threshold_q <= threshold_q;
    end
  end

  // Register the slice end, which can come straight from the output handshake
  logic slice_done_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slice_done_q <= 1'b0;
    end
    else begin
      slice_done_q <= slice_done;
    end
  end

  // Activate the pending set once no slice is active
  logic slice_active_q;
  logic slice_start_q;
  logic activate;
  logic slice_end;

  assign activate  = pending_q & ~slice_active_q;
  assign slice_end = slice_done_q & slice_active_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q <= 1'b0;
      slice_active_q <= 1'b0;
      slice_start_q <= 1'b0;
    end
    else begin
      if (start_accept) begin
        pending_q <= 1'b1;
      end
      else if (activate) begin
        pending_q <= 1'b0;
      end
      if (activate) begin
        slice_active_q <= 1'b1;
      end
      else if (slice_end) begin
        slice_active_q <= 1'b0;
      end
      slice_start_q <= activate;
    end
  end

  // Active set
  logic [10:0] active_points_q;
  logic [3:0]  active_levels_q;
  logic [3:0]  active_base_q;
  logic [9:0]  active_threshold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      active_points_q <= POINTS_DEFAULT;
      active_levels_q <= LEVELS_DEFAULT;
      active_base_q <= BASE_DEFAULT;
      active_threshold_q <= THRESHOLD_DEFAULT;
    end
    else if (activate) begin
      active_points_q <= pending_points_q;
      active_levels_q <= pending_levels_q;
      active_base_q <= pending_base_q;
      active_threshold_q <= pending_threshold_q;
    end
  end

  // Slice phase
  // It holds through any gap between the busy flags, so a read never shows a later phase early.
  logic [1:0] phase_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= PHASE_IDLE;
    end
    else if (activate) begin
      phase_q <= PHASE_INGEST;
    end
    else if (slice_end || !slice_active_q) begin
      phase_q <= PHASE_IDLE;
    end
    else if (ingest_busy) begin
      phase_q <= PHASE_INGEST;
    end
    else if (ordering_busy) begin
      phase_q <= PHASE_ORDERING;
    end
    else if (phase_q == PHASE_ORDERING) begin
      phase_q <= PHASE_PREDICTION;
    end
  end

  // Status flags
  logic ignored_q;
  logic rejected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      points_written_q <= 1'b0;
      ignored_q <= 1'b0;
      rejected_q <= 1'b0;
    end
    else begin
      if (write_points) begin
        points_written_q <= 1'b1;
      end
      else if (start_accept) begin
        points_written_q <= 1'b0;
      end
      if (start_ignore) begin
        ignored_q <= 1'b1;
      end
      else if (write_status && command_wdata_q[8]) begin
        ignored_q <= 1'b0;
      end
      if (start_reject) begin
        rejected_q <= 1'b1;
      end
      else if (write_status && command_wdata_q[9]) begin
        rejected_q <= 1'b0;
      end
    end
  end

  // Interrupt
  // A slice end in the same cycle as a clearing write leaves the bit set.
  logic irq_status_q;
  logic irq_enable_q;
  logic error_enable_q;
  logic irq_level_q;
  logic start_error;

  // The start error is a level, cleared through STATUS[9:8] alone.
  assign start_error = ignored_q | rejected_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      irq_status_q <= 1'b0;
      irq_enable_q <= 1'b0;
      error_enable_q <= 1'b0;
      irq_level_q <= 1'b0;
    end
    else begin
      if (slice_end) begin
        irq_status_q <= 1'b1;
      end
      else if (write_irq_status && command_wdata_q[0]) begin
        irq_status_q <= 1'b0;
      end
      if (write_irq_enable) begin
        irq_enable_q <= command_wdata_q[0];
        error_enable_q <= command_wdata_q[1];
      end
      irq_level_q <= (irq_status_q & irq_enable_q) | (start_error & error_enable_q);
    end
  end

  // Slice count
  logic [15:0] slices_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      slices_q <= 16'd0;
    end
    else if (slice_end) begin
      slices_q <= slices_q + 16'd1;
    end
  end

  // Revision cells
  logic [7:0] metal_revision;

  metal_revision #(
    .WIDTH (8),
    .VALUE (METAL_REVISION)
  ) u_metal_revision (
    .value (metal_revision)
  );

  // Read mux
  logic [31:0] status_word;
  logic [31:0] read_word;

  assign status_word = {22'd0, rejected_q, ignored_q, 2'd0, phase_q, 1'b0, points_written_q, pending_q, slice_active_q};

  always_comb begin
    case (command_addr_q)
      ADDR_POINTS:     read_word = {21'd0, points_q};
      ADDR_LEVELS:     read_word = {28'd0, levels_q};
      ADDR_BASE:       read_word = {28'd0, base_q};
      ADDR_THRESHOLD:  read_word = {22'd0, threshold_q};
      ADDR_STATUS:     read_word = status_word;
      ADDR_IRQ_STATUS: read_word = {30'd0, start_error, irq_status_q};
      ADDR_IRQ_ENABLE: read_word = {30'd0, error_enable_q, irq_enable_q};
      ADDR_SLICES:     read_word = {16'd0, slices_q};
      ADDR_REVISION:   read_word = {16'd0, BASE_REVISION, metal_revision};
      default:         read_word = 32'd0;
    endcase
  end

  // The read word has no reset and loads only on a performed read. The next read waits for the acknowledge
  // to fall, which the port causes only after it has sampled the word.
  logic [31:0] read_data_q;

  always_ff @(posedge clk) begin
    if (read_access) begin
      read_data_q <= read_word;
    end
  end

  assign ack_level        = ack_q;
  assign read_data        = read_data_q;
  assign irq_level        = irq_level_q;
  assign slice_start      = slice_start_q;
  assign slice_active     = slice_active_q;
  assign active_points_m1 = active_points_q;
  assign active_levels_m1 = active_levels_q;
  assign active_base      = active_base_q;
  assign active_threshold = active_threshold_q;

endmodule
