// Request pulse filter testbench

module req_pulse_tb;

  timeunit 1ps;
  timeprecision 1fs;

  localparam logic [5:0] ADDR_POINTS     = 6'h01;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h07;
  localparam logic [5:0] ADDR_REVISION   = 6'h09;

  localparam logic [31:0] POINTS_DEFAULT     = 32'h0000_07ff;
  localparam logic [31:0] IRQ_ENABLE_DEFAULT = 32'h0000_0000;
  localparam logic [31:0] REVISION_VALUE     = 32'h0000_0300;
  localparam logic [31:0] POINTS_WRITE       = 32'h0000_0155;
  localparam logic [31:0] IRQ_ENABLE_WRITE   = 32'h0000_0003;

  // Pulse grid in ps
  // Starts sit 10 ps off the grid of widths, so that in the sweeps no pulse edge lands exactly on a clk edge.
  localparam real PHASE_OFFSET = 10.0;
  localparam real STEP = 20.0;
  localparam real WIDTH_MIN = 20.0;
  localparam real WIDTH_MAX_RATIO = 0.9;

  localparam int RESET_CYCLES = 4;
  localparam int SETTLE_CYCLES = 3;
  localparam int IDLE_CYCLES = 6;
  localparam int ACCESS_TIMEOUT = 20;

  real period;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        req_level = 1'b0;
  logic        hold_write = 1'b0;
  logic [5:0]  hold_addr = 6'd0;
  logic [31:0] hold_wdata = 32'd0;

  wire         ack_level;
  wire  [31:0] read_data;
  wire         irq_level;
  wire         slice_start;
  wire         slice_active;
  wire  [10:0] active_points_m1;
  wire  [3:0]  active_levels_m1;
  wire  [3:0]  active_base;
  wire  [9:0]  active_threshold;

  reg_file dut (
    .clk              (clk),
    .rst              (rst),
    .req_level        (req_level),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .read_data        (read_data),
    .irq_level        (irq_level),
    .ingest_busy      (1'b0),
    .ordering_busy    (1'b0),
    .slice_done       (1'b0),
    .slice_start      (slice_start),
    .slice_active     (slice_active),
    .active_points_m1 (active_points_m1),
    .active_levels_m1 (active_levels_m1),
    .active_base      (active_base),
    .active_threshold (active_threshold)
  );

  // Count performed accesses, acknowledges and synchronized requests
  // The perform and synchronizer flops are read through the hierarchy, because a second perform of the
  // same access and a pulse that reaches the filter leave no trace on the ports.
  int perform_count = 0;
  int ack_rise_count = 0;
  int seen_count = 0;

  always @(posedge clk) begin
    if (dut.perform_q !== 1'b0) begin
      perform_count++;
    end
    if (dut.req_seen !== 1'b0) begin
      seen_count++;
    end
  end

  always @(posedge ack_level) begin
    if (ack_level === 1'b1) begin
      ack_rise_count++;
    end
  end

  int error_count = 0;
  int access_count = 0;
  int pulse_count = 0;
  int straddle_count = 0;
  int reached_count = 0;
  int performed_count = 0;

  function automatic void report_error(input string message);
    error_count++;
    if (error_count <= 20) begin
      $display("ERROR %0.4f ns: %s", $realtime / 1000.0, message);
    end
  endfunction

  // Perform one access through the four-phase handshake
  task automatic access(input logic write, input logic [5:0] addr, input logic [31:0] wdata,
                        output logic [31:0] data);
    int performs;
    int rises;
    int cycles;

    @(negedge clk);
    hold_write = write;
    hold_addr = addr;
    hold_wdata = wdata;
    repeat (SETTLE_CYCLES) @(negedge clk);
    performs = perform_count;
    rises = ack_rise_count;
    req_level = 1'b1;

    cycles = 0;
    while (ack_level !== 1'b1 && cycles < ACCESS_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    data = read_data;
    if (ack_level !== 1'b1) begin
      report_error($sformatf("no acknowledge to the %s of 0x%02h within %0d cycles", write ? "write" : "read",
                             addr, ACCESS_TIMEOUT));
    end
    req_level = 1'b0;

    cycles = 0;
    while (ack_level !== 1'b0 && cycles < ACCESS_TIMEOUT) begin
      @(negedge clk);
      cycles++;
    end
    if (ack_level !== 1'b0) begin
      report_error($sformatf("acknowledge of 0x%02h still %b %0d cycles after the request fell", addr, ack_level,
                             ACCESS_TIMEOUT));
    end

    repeat (2) @(negedge clk);
    if (perform_count - performs != 1 || ack_rise_count - rises != 1) begin
      report_error($sformatf("access to 0x%02h performed %0d times with %0d acknowledges", addr,
                             perform_count - performs, ack_rise_count - rises));
    end
    access_count++;
  endtask

  task automatic write_register(input logic [5:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    access(1'b1, addr, wdata, data);
  endtask

  task automatic check_read(input string name, input logic [5:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    access(1'b0, addr, 32'd0, data);
    if (data !== expected) begin
      report_error($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    end
    else begin
      $display("req_pulse: %s reads 0x%08h", name, data);
    end
  endtask

  // Whether a pulse holds a clk rising edge strictly inside it
  function automatic bit crosses_edge(input real start, input real width);
    return ($floor(start / period) + 1.0) * period < start + width;
  endfunction

  // Judge one pulse after its idle cycles
  task automatic judge_pulse(input int performs, input int rises, input int seen, input real start,
                             input real width, input string where);
    pulse_count++;
    if (seen_count != seen) begin
      reached_count++;
    end
    if (perform_count != performs || ack_rise_count != rises || ack_level !== 1'b0) begin
      performed_count++;
      if (performed_count <= 10) begin
        $display("ERROR %0.4f ns: pulse of %0.2f ps at %0.2f ps %s started an access (%0d performed, ack %b)",
                 $realtime / 1000.0, width, start, where, perform_count - performs, ack_level);
      end
    end
  endtask

  // Apply one pulse at a phase after a clk rising edge
  task automatic apply_pulse(input real phase, input real width);
    int performs;
    int rises;
    int seen;

    performs = perform_count;
    rises = ack_rise_count;
    seen = seen_count;
    @(posedge clk);
    #(phase) req_level = 1'b1;
    #(width) req_level = 1'b0;
    if (crosses_edge(phase, width)) begin
      straddle_count++;
    end
    repeat (IDLE_CYCLES) @(posedge clk);
    judge_pulse(performs, rises, seen, phase, width, "after a clk edge");
  endtask

  // Widths from the minimum up to 0.9 of the period
  real widths[$];

  task automatic make_widths();
    real width_max;
    width_max = WIDTH_MAX_RATIO * period;
    widths.delete();
    for (int index = 1; index * STEP < width_max; index++) begin
      widths.push_back(index * STEP);
    end
    widths.push_back(width_max);
  endtask

  // Sweep width and phase with the hold fields set to one write
  task automatic sweep(input string name, input logic [5:0] addr, input logic [31:0] wdata);
    int pulses;
    int performed;

    pulses = pulse_count;
    performed = performed_count;
    @(negedge clk);
    hold_write = 1'b1;
    hold_addr = addr;
    hold_wdata = wdata;
    $display("req_pulse: sweeping pulses with a write of 0x%0h to %s held", wdata, name);
    foreach (widths[index]) begin
      for (real phase = PHASE_OFFSET; phase < period; phase += STEP) begin
        apply_pulse(phase, widths[index]);
      end
    end
    $display("req_pulse: %0d pulses with the %s write held, %0d started an access", pulse_count - pulses, name,
             performed_count - performed);
  endtask

  // Pulses with an edge exactly on a clk rising edge
  // These race the clk edge in a zero-delay simulation, so the synchronizer may or may not take them.
  task automatic aligned_pulses();
    int pulses;
    int performed;

    pulses = pulse_count;
    performed = performed_count;
    foreach (widths[index]) begin
      apply_pulse(0.0, widths[index]);
      apply_pulse(period - widths[index], widths[index]);
    end
    $display("req_pulse: %0d pulses starting or ending on a clk edge, %0d started an access", pulse_count - pulses,
             performed_count - performed);
  endtask

  // Pulse around the end of a core reset
  // The pulse starts at an offset from the first clk edge that sees rst low.
  task automatic reset_pulse(input real offset, input real width);
    int performs;
    int rises;
    int seen;

    @(negedge clk);
    rst = 1'b1;
    req_level = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    performs = perform_count;
    rises = ack_rise_count;
    seen = seen_count;
    fork
      begin
        #(1.5 * period) rst = 1'b0;
      end
      begin
        #(2.0 * period + offset) req_level = 1'b1;
        #(width) req_level = 1'b0;
      end
    join
    if (crosses_edge(offset, width)) begin
      straddle_count++;
    end
    repeat (IDLE_CYCLES) @(posedge clk);
    judge_pulse(performs, rises, seen, offset, width, "from the reset release");
  endtask

  task automatic reset_sweep(input string name, input logic [5:0] addr, input logic [31:0] wdata);
    int pulses;
    int performed;
    real reset_widths[3];

    pulses = pulse_count;
    performed = performed_count;
    reset_widths = '{WIDTH_MIN, 0.5 * period, WIDTH_MAX_RATIO * period};
    @(negedge clk);
    hold_write = 1'b1;
    hold_addr = addr;
    hold_wdata = wdata;
    $display("req_pulse: sweeping pulses across the reset release with a write of 0x%0h to %s held", wdata, name);
    foreach (reset_widths[index]) begin
      for (real offset = PHASE_OFFSET - period; offset < 3.0 * period; offset += STEP) begin
        reset_pulse(offset, reset_widths[index]);
      end
    end
    $display("req_pulse: %0d pulses across the reset release, %0d started an access", pulse_count - pulses,
             performed_count - performed);
  endtask

  // Stop a run that hangs
  initial begin
    #(1ms);
    $display("req_pulse: FAIL time-out at %0.1f ns", $realtime / 1000.0);
    $fatal(1, "req_pulse: time-out");
  end

  // Run the parts in order
  initial begin
    real period_ns;

    if (!$value$plusargs("period_ns=%f", period_ns) || period_ns <= 0.0) begin
      $display("req_pulse: FAIL no valid +period_ns");
      $fatal(1, "req_pulse: +period_ns=NS is required");
    end
    period = period_ns * 1000.0;
    make_widths();
    $display("req_pulse: clk period %0.2f ps, %0d widths from %0.2f to %0.2f ps, phase step %0.1f ps", period,
             widths.size(), widths[0], widths[widths.size() - 1], STEP);

    fork
      forever #(period / 2.0) clk = ~clk;
    join_none

    // Reset with the request low
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    repeat (2) @(negedge clk);
    if (ack_level !== 1'b0) begin
      report_error($sformatf("acknowledge is %b after reset", ack_level));
    end
    check_read("POINTS after reset", ADDR_POINTS, POINTS_DEFAULT);

    // Sweep short pulses with a write held
    sweep("POINTS", ADDR_POINTS, POINTS_WRITE);
    check_read("POINTS after the sweep", ADDR_POINTS, POINTS_DEFAULT);
    check_read("IRQ_ENABLE after the sweep", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);

    sweep("IRQ_ENABLE", ADDR_IRQ_ENABLE, IRQ_ENABLE_WRITE);
    check_read("POINTS after the sweep", ADDR_POINTS, POINTS_DEFAULT);
    check_read("IRQ_ENABLE after the sweep", ADDR_IRQ_ENABLE, IRQ_ENABLE_DEFAULT);

    @(negedge clk);
    hold_write = 1'b1;
    hold_addr = ADDR_POINTS;
    hold_wdata = POINTS_WRITE;
    aligned_pulses();
    check_read("POINTS after the aligned pulses", ADDR_POINTS, POINTS_DEFAULT);

    // Check that real accesses still pass the filter
    $display("req_pulse: real accesses");
    write_register(ADDR_POINTS, POINTS_WRITE);
    check_read("POINTS after a write", ADDR_POINTS, POINTS_WRITE);
    write_register(ADDR_IRQ_ENABLE, IRQ_ENABLE_WRITE);
    check_read("IRQ_ENABLE after a write", ADDR_IRQ_ENABLE, IRQ_ENABLE_WRITE);
    check_read("REVISION", ADDR_REVISION, REVISION_VALUE);

    // Sweep pulses across the end of a core reset
    reset_sweep("POINTS", ADDR_POINTS, POINTS_WRITE);
    check_read("POINTS after the last reset", ADDR_POINTS, POINTS_DEFAULT);
    write_register(ADDR_POINTS, POINTS_WRITE);
    check_read("POINTS after a write", ADDR_POINTS, POINTS_WRITE);

    // Report
    $display("req_pulse: %0d pulses, %0d across a clk edge, %0d reached the filter, %0d started an access", pulse_count,
             straddle_count, reached_count, performed_count);
    $display("req_pulse: %0d real accesses, %0d errors", access_count, error_count);
    if (straddle_count == 0 || reached_count == 0) begin
      report_error("no pulse reached the synchronizer output, so the filter was never exercised");
    end
    if (performed_count == 0 && error_count == 0 && pulse_count > 0 && access_count > 0) begin
      $display("req_pulse: PASS");
    end
    else begin
      $display("req_pulse: FAIL %0d of %0d pulses started an access, %0d other errors", performed_count, pulse_count,
               error_count);
      $error("req_pulse: FAIL");
    end
    $finish;
  end

endmodule
