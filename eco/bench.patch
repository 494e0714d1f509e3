--- a/tb/attr_decoder_tb.sv
+++ b/tb/attr_decoder_tb.sv
@@ -10,7 +10,7 @@
   // case storage
   localparam int CASE_WORDS = 6145;
   localparam int SLOTS = 10;
-  localparam int ENTRIES = 40;
+  localparam int ENTRIES = 96;
   localparam logic [63:0] EMPTY_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
   localparam logic [63:0] HEADER_FIELDS = 64'h0000_03FF_0F0F_07FF;
 
@@ -26,8 +26,8 @@
   localparam logic [5:0] ADDR_SLICES = 6'h08;
   localparam logic [5:0] ADDR_REVISION = 6'h09;
 
-  // revision of this release, base layers 1 and metal 0
-  localparam logic [31:0] REVISION_VALUE = 32'h0000_0100;
+  // revision of this release, base layers 1 and metal 1
+  localparam logic [31:0] REVISION_VALUE = 32'h0000_0101;
 
   // status fields
   localparam logic [31:0] ACTIVE = 32'h0000_0001;
@@ -40,6 +40,11 @@
   localparam logic [31:0] REJECTED = 32'h0000_0200;
   localparam logic [31:0] STATUS_FIELDS = 32'h0000_0337;
 
+  // interrupt fields
+  localparam logic [31:0] SLICE_DONE = 32'h0000_0001;
+  localparam logic [31:0] START_ERROR = 32'h0000_0002;
+  localparam logic [31:0] BOTH_SOURCES = 32'h0000_0003;
+
   // clocks other than the core clock
   localparam real CFG_PERIOD = 10.0;
   localparam real TEST_PERIOD = 5.0;
@@ -307,6 +312,11 @@
   endfunction
 
   function automatic int add_entry(input int slot);
+    if (entry_count >= ENTRIES) begin
+      fail($sformatf("more than %0d slices in one run", ENTRIES));
+      $display("BENCH FAIL: slice table full");
+      $finish;
+    end
     entry_slot[entry_count] = slot;
     entry_count = entry_count + 1;
     return entry_count - 1;
@@ -741,6 +751,65 @@
     expect_irq(level, cfg_ack_time, what);
   endtask
 
+  // cfg_irq edges, counted as they happen
+  int   irq_rises = 0;
+  int   irq_falls = 0;
+  logic irq_seen = 1'b0;
+
+  always @(cfg_irq) begin
+    if (cfg_irq === 1'b1 && irq_seen !== 1'b1)
+      irq_rises = irq_rises + 1;
+    if (cfg_irq !== 1'b1 && irq_seen === 1'b1)
+      irq_falls = irq_falls + 1;
+    irq_seen = cfg_irq;
+  end
+
+  // Check that cfg_irq made exactly the edges given since a count was taken
+  function automatic void check_irq_edges(input int rises, input int falls, input int expected_rises,
+                                          input int expected_falls, input string what);
+    irq_checks = irq_checks + 1;
+    if (irq_rises - rises != expected_rises || irq_falls - falls != expected_falls)
+      fail($sformatf("%s: cfg_irq rose %0d and fell %0d times, expected %0d and %0d", what,
+                     irq_rises - rises, irq_falls - falls, expected_rises, expected_falls));
+  endfunction
+
+  // Write a register that must move cfg_irq to a level in one edge, and
+  // check that it settles there.
+  task automatic irq_change(input logic [5:0] address, input logic [31:0] data, input logic level,
+                            input string what);
+    int rises;
+    int falls;
+    rises = irq_rises;
+    falls = irq_falls;
+    irq_write(address, data, level, what);
+    repeat (IRQ_DELAY) @(negedge cfg_clk);
+    check_irq_edges(rises, falls, int'(level), int'(!level), what);
+  endtask
+
+  // Write a register that must leave cfg_irq at its level, checked on every
+  // cfg_clk edge through the access and the synchronizer delay after it.
+  task automatic irq_keep(input logic [5:0] address, input logic [31:0] data, input logic level,
+                          input string what);
+    int rises;
+    int falls;
+    irq_checks = irq_checks + 1;
+    if (cfg_irq !== level)
+      fail($sformatf("%s: cfg_irq %b before the write, expected %b", what, cfg_irq, level));
+    irq_expected = int'(level);
+    rises = irq_rises;
+    falls = irq_falls;
+    reg_write(address, data);
+    repeat (IRQ_DELAY) @(negedge cfg_clk);
+    check_irq_edges(rises, falls, 0, 0, what);
+  endtask
+
+  // Read both interrupt registers and STATUS
+  task automatic expect_interrupt_state(input logic [31:0] irq_status, input logic [31:0] status,
+                                        input string what);
+    reg_expect(ADDR_IRQ_STATUS, irq_status, what);
+    reg_expect(ADDR_STATUS, status, what);
+  endtask
+
   // slice control
   task automatic write_parameters(input int entry);
     int slot;
@@ -1036,10 +1105,13 @@
     note("start without a POINTS write");
     reg_write(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_STATUS, IGNORED, "start without POINTS");
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start without POINTS");
     reg_write(ADDR_STATUS, 32'h0);
     reg_expect(ADDR_STATUS, IGNORED, "writing 0 to STATUS");
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "writing 0 to STATUS");
     reg_write(ADDR_STATUS, IGNORED);
     reg_expect(ADDR_STATUS, 32'h0, "clearing STATUS[8]");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "clearing STATUS[8]");
     reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
     reg_expect(ADDR_STATUS, 32'h0, "CONTROL written with bit 0 clear");
 
@@ -1049,7 +1121,7 @@
     mask[ADDR_LEVELS] = 32'hF;
     mask[ADDR_BASE] = 32'hF;
     mask[ADDR_THRESHOLD] = 32'h3FF;
-    mask[ADDR_IRQ_ENABLE] = 32'h1;
+    mask[ADDR_IRQ_ENABLE] = 32'h3;
     for (int address = 1; address <= 7; address++) begin
       if (address == 5 || address == 6)
         continue;
@@ -1100,8 +1172,10 @@
     reg_expect(ADDR_STATUS, ACTIVE | INGEST, "params_old started");
     reg_write(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_STATUS, ACTIVE | INGEST | IGNORED, "second start without POINTS");
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "second start without POINTS");
     reg_write(ADDR_STATUS, IGNORED);
     reg_expect(ADDR_STATUS, ACTIVE | INGEST, "STATUS[8] cleared");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "STATUS[8] cleared");
 
     // phases, with the color stream held so the slice stops in prediction
     geom_enable = 1'b1;
@@ -1119,8 +1193,10 @@
     reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION, "params_new start pending");
     reg_write(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | REJECTED, "start while pending");
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start while pending");
     reg_write(ADDR_STATUS, REJECTED);
     reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION, "STATUS[9] cleared");
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, "STATUS[9] cleared");
 
     // the shadow set changes again, the pending set must not
     write_parameters(old_entry);
@@ -1128,6 +1204,7 @@
     reg_write(ADDR_CONTROL, 32'h1);
     reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | POINTS_WRITTEN | REJECTED,
                "start while pending after a POINTS write");
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start while pending after a POINTS write");
     reg_write(ADDR_STATUS, REJECTED | IGNORED | ACTIVE | PENDING | POINTS_WRITTEN | PHASE);
     reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | POINTS_WRITTEN, "STATUS written while busy");
     reg_expect(ADDR_SLICES, 32'h0, "while busy");
@@ -1509,13 +1586,17 @@
       reg_write(ADDR_CONTROL, 32'h1);
       reg_expect(ADDR_STATUS, status == (ACTIVE | INGEST) ? (ACTIVE | INGEST | IGNORED) : (ACTIVE | INGEST),
                  "start repeated after a port reset");
+      reg_expect(ADDR_IRQ_STATUS, {30'd0, status == (ACTIVE | INGEST), offset > 1},
+                 "start repeated after a port reset");
       reg_write(ADDR_STATUS, IGNORED);
+      reg_expect(ADDR_IRQ_STATUS, {31'd0, offset > 1}, "STATUS[8] cleared after a repeated start");
       geom_enable = 1'b1;
       wait_done(entry + 1);
       slices = slices + 1;
       repeat (300) @(negedge clk);
       reg_expect(ADDR_STATUS, 32'h0, "no second slice after a repeated start");
       reg_expect(ADDR_SLICES, slices, "one slice for each start");
+      reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "no second slice after a repeated start");
       note($sformatf("port reset %0d cycles into a start: the start was %s before the repeat",
                      offset, pick(status == (ACTIVE | INGEST), "performed", "not performed")));
     end
@@ -1678,6 +1759,435 @@
     note($sformatf("%0d REVISION writes in all", revision_writes));
   endtask
 
+  // Arm the streams for the entry and write a start that must be accepted,
+  // with the STATUS that must follow it
+  task automatic start_entry_expect(input int entry, input logic [31:0] expected, input string what);
+    armed_count = entry + 1;
+    colors_due = colors_due + points_of(entry);
+    last_progress_cycle = cycle;
+    note($sformatf("start slice %0d (%s)", entry, name_of(entry)));
+    reg_write(ADDR_CONTROL, 32'h1);
+    reg_expect(ADDR_STATUS, expected, what);
+  endtask
+
+  // Wait until the color word of the entry is offered and held
+  task automatic wait_color_held(input int entry);
+    last_progress_cycle = cycle;
+    while (!(out_valid === 1'b1 && out_entry == entry) && cycle - last_progress_cycle <= STALL_LIMIT)
+      @(negedge clk);
+    if (out_valid !== 1'b1)
+      fail($sformatf("slice %0d offered no color word in %0d cycles", entry, STALL_LIMIT));
+  endtask
+
+  // One ignored start and one slice end close together. The last color of
+  // a one-point slice is held, and released a number of core cycles after
+  // the start request rises. Both interrupt bits must end up set, and
+  // cfg_irq must rise once and stay high.
+  task automatic coincidence_trial(input int step, input int slot, output real end_offset, output real ack_offset);
+    int entry;
+    int rises;
+    int falls;
+    real request_time;
+    logic [31:0] data;
+    bit completed;
+    string what;
+
+    what = $sformatf("slice end %0d core cycles after an ignored start request", step);
+    entry = add_entry(slot);
+    out_enable = 1'b0;
+    reg_write(ADDR_POINTS, points_of(entry) - 1);
+    start_entry(entry);
+    wait_color_held(entry);
+
+    // ignored start, and the color released in the same span
+    irq_expected = -1;
+    rises = irq_rises;
+    falls = irq_falls;
+    fork
+      cfg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed);
+      begin
+        while (cfg_req !== 1'b1)
+          @(cfg_req);
+        request_time = $realtime;
+        repeat (step) @(posedge clk);
+        out_enable = 1'b1;
+      end
+    join
+    wait_done(entry + 1);
+    end_offset = slice_end_time[entry] - request_time;
+    ack_offset = cfg_ack_time - request_time;
+
+    // one level for both sources
+    expect_irq(1'b1, slice_end_time[entry] > cfg_ack_time ? slice_end_time[entry] : cfg_ack_time, what);
+    repeat (IRQ_DELAY) @(negedge cfg_clk);
+    check_irq_edges(rises, falls, 1, 0, what);
+    expect_interrupt_state(BOTH_SOURCES, IGNORED, what);
+    reg_expect(ADDR_SLICES, done_count, what);
+
+    // clear the sources one at a time
+    irq_keep(ADDR_IRQ_STATUS, SLICE_DONE, 1'b1, {what, ", IRQ_STATUS[0] cleared"});
+    reg_expect(ADDR_IRQ_STATUS, START_ERROR, {what, ", IRQ_STATUS[0] cleared"});
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, {what, ", STATUS[8] cleared"});
+    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", STATUS[8] cleared"});
+  endtask
+
+  // run: start-error interrupt, its sources, enables and clears
+  task automatic run_start_error();
+    int first;
+    int second;
+    int third;
+    int entry;
+    int steps;
+    real end_offset;
+    real ack_offset;
+    real first_end_offset;
+    real last_ack_offset;
+
+    load_case("reset_small");
+    load_case("one_point");
+    reset_both();
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after both resets");
+
+    // reserved enable bits
+    note("IRQ_ENABLE reserved bits");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "all ones written");
+    for (int bit_index = 2; bit_index < 32; bit_index++) begin
+      reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
+      reg_expect(ADDR_IRQ_ENABLE, 32'h0, $sformatf("bit %0d written alone", bit_index));
+    end
+
+    // A release 1.2 driver that wrote all ones to IRQ_ENABLE, reserved bits
+    // included, gets the start-error interrupt in metal revision 1. This is
+    // the specified compatibility case.
+    note("release 1.2 driver: all ones in IRQ_ENABLE, then a start without POINTS");
+    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
+    expect_interrupt_state(32'h0, 32'h0, "all ones in IRQ_ENABLE");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS, all ones in IRQ_ENABLE");
+    expect_interrupt_state(START_ERROR, IGNORED, "start without POINTS, all ones in IRQ_ENABLE");
+
+    // start error alone against each enable
+    note("start error alone against each enable bit");
+    irq_change(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b0, "start error with the slice-done enable alone");
+    irq_keep(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "start error with no enable");
+    irq_change(ADDR_IRQ_ENABLE, START_ERROR, 1'b1, "start-error enable set");
+    reg_expect(ADDR_IRQ_ENABLE, START_ERROR, "start-error enable set");
+    irq_change(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "start-error enable cleared");
+    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables with a start error");
+    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "both enables with a start error");
+
+    // writes that must not clear the start error
+    irq_keep(ADDR_IRQ_STATUS, START_ERROR, 1'b1, "1 written to IRQ_STATUS[1]");
+    expect_interrupt_state(START_ERROR, IGNORED, "1 written to IRQ_STATUS[1]");
+    irq_keep(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b1, "all ones written to IRQ_STATUS");
+    expect_interrupt_state(START_ERROR, IGNORED, "all ones written to IRQ_STATUS");
+    irq_keep(ADDR_STATUS, REJECTED, 1'b1, "STATUS[9] cleared with only STATUS[8] set");
+    expect_interrupt_state(START_ERROR, IGNORED, "STATUS[9] cleared with only STATUS[8] set");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared");
+    expect_interrupt_state(32'h0, 32'h0, "STATUS[8] cleared");
+
+    // slice done alone against each enable
+    note("slice done alone against each enable bit");
+    first = add_entry(0);
+    run_sequence(first, first);
+    expect_irq(1'b1, slice_end_time[first], "slice done with both enables");
+    expect_interrupt_state(SLICE_DONE, 32'h0, "slice done with both enables");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a slice");
+    irq_change(ADDR_IRQ_ENABLE, START_ERROR, 1'b0, "slice done with the start-error enable alone");
+    irq_keep(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "slice done with no enable");
+    irq_change(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b1, "slice-done enable set");
+    irq_change(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "slice-done enable cleared");
+    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables with a slice done");
+
+    // writes that must not clear the slice done
+    irq_keep(ADDR_IRQ_STATUS, START_ERROR, 1'b1, "1 written to IRQ_STATUS[1] with a slice done");
+    reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "1 written to IRQ_STATUS[1] with a slice done");
+    irq_keep(ADDR_STATUS, IGNORED | REJECTED, 1'b1, "STATUS[9:8] cleared with a slice done");
+    reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "STATUS[9:8] cleared with a slice done");
+    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared");
+    expect_interrupt_state(32'h0, 32'h0, "IRQ_STATUS[0] cleared");
+
+    // rejected start alone, with a slice held in ingest and one pending
+    note("rejected start, with one slice held in ingest and one pending");
+    second = add_entry(0);
+    third = add_entry(1);
+    geom_enable = 1'b0;
+    write_parameters(second);
+    start_entry(second);
+    write_parameters(third);
+    start_entry_expect(third, ACTIVE | PENDING | INGEST, "second start while the first is active");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED, "start while pending");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "slice held in ingest");
+    irq_keep(ADDR_STATUS, IGNORED, 1'b1, "STATUS[8] cleared with only STATUS[9] set");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED,
+                           "STATUS[8] cleared with only STATUS[9] set");
+    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared");
+    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9] cleared");
+
+    // both sources: the held slice ends with a rejected start still set
+    note("slice done and a rejected start together");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending, again");
+    geom_enable = 1'b1;
+    while (geom_entry != third)
+      @(negedge clk);
+    geom_enable = 1'b0;
+    wait_done(second + 1);
+    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
+    expect_interrupt_state(BOTH_SOURCES, ACTIVE | INGEST | REJECTED, "slice end with STATUS[9] set");
+    irq_keep(ADDR_IRQ_STATUS, SLICE_DONE, 1'b1, "IRQ_STATUS[0] cleared with STATUS[9] set");
+    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | REJECTED, "IRQ_STATUS[0] cleared with STATUS[9] set");
+
+    // ignored joins rejected, then the clears in either order
+    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS while STATUS[9] is set");
+    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED | REJECTED, "both start errors");
+    irq_keep(ADDR_STATUS, REJECTED, 1'b1, "STATUS[9] cleared with STATUS[8] set");
+    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED, "STATUS[9] cleared with STATUS[8] set");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after STATUS[9]");
+    expect_interrupt_state(32'h0, ACTIVE | INGEST, "STATUS[8] cleared after STATUS[9]");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS during a slice");
+    entry = add_entry(1);
+    reg_write(ADDR_POINTS, points_of(entry) - 1);
+    start_entry_expect(entry, ACTIVE | PENDING | INGEST | IGNORED, "start accepted with STATUS[8] set");
+    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start while pending with STATUS[8] set");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | IGNORED | REJECTED, "both start errors again");
+    irq_keep(ADDR_STATUS, IGNORED, 1'b1, "STATUS[8] cleared with STATUS[9] set");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED, "STATUS[8] cleared with STATUS[9] set");
+    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared after STATUS[8]");
+    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9] cleared after STATUS[8]");
+
+    // both start errors cleared by one write
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending, third time");
+    irq_change(ADDR_STATUS, IGNORED | REJECTED, 1'b0, "STATUS[9:8] cleared together");
+    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9:8] cleared together");
+
+    // let both slices end
+    irq_expected = -1;
+    geom_enable = 1'b1;
+    wait_done(entry + 1);
+    expect_irq(1'b1, slice_end_time[entry], "end of the queued slices");
+    expect_interrupt_state(SLICE_DONE, 32'h0, "end of the queued slices");
+    reg_expect(ADDR_SLICES, done_count, "end of the queued slices");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "end of the queued slices");
+    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the queued slices");
+
+    // Sweep the slice end across the span in which the core can perform the
+    // start, from before the request is sampled to after its acknowledge, one
+    // core cycle a step. The core performs it somewhere in that span, so one
+    // step puts the start error and the slice end in the same core cycle.
+    note("slice end and ignored start swept across one another");
+    steps = 0;
+    first_end_offset = 0.0;
+    last_ack_offset = 0.0;
+    end_offset = 0.0;
+    ack_offset = 1.0;
+    while (end_offset <= ack_offset + period_ns && steps < 80) begin
+      coincidence_trial(steps, 1, end_offset, ack_offset);
+      note($sformatf("step %0d: slice end %0.1f ns and acknowledge %0.1f ns after the start request",
+                     steps, end_offset, ack_offset));
+      if (steps == 0)
+        first_end_offset = end_offset;
+      last_ack_offset = ack_offset;
+      steps = steps + 1;
+    end
+    note($sformatf("%0d steps: slice end from %0.1f ns after the start request to %0.1f ns, acknowledge %0.1f ns after it",
+                   steps, first_end_offset, end_offset, last_ack_offset));
+    if (first_end_offset + period_ns >= CFG_PERIOD / 2.0 || end_offset <= last_ack_offset)
+      fail("the slice ends did not span the start request from its sampling to its acknowledge");
+    reg_expect(ADDR_SLICES, done_count, "after the sweep");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the sweep");
+  endtask
+
+  // A register port reset this many cfg_clk cycles after a start request
+  // falls after the core performed the start and before its acknowledge.
+  localparam int LOST_ACK_CYCLES = 2;
+
+  // Write a start whose acknowledge a register port reset takes away. The
+  // case is only reached if the port saw no acknowledge.
+  task automatic lost_start(input string what);
+    logic [31:0] data;
+    bit completed;
+    note($sformatf("%s: port reset %0d cycles into a start write", what, LOST_ACK_CYCLES));
+    fork
+      cfg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed);
+      begin
+        while (cfg_req !== 1'b1)
+          @(cfg_req);
+        repeat (LOST_ACK_CYCLES) @(negedge cfg_clk);
+        pulse_cfg_reset(3);
+      end
+    join
+    if (completed)
+      fail($sformatf("%s: start acknowledged before the port reset, so no acknowledge was lost", what));
+  endtask
+
+  // Driver check after a start-error interrupt. STATUS[1:0] tells whether a
+  // slice runs or waits, and SLICES whether one ended since the start.
+  task automatic driver_check(input logic [1:0] expected_state, input int expected_slices, input string what);
+    logic [31:0] status;
+    logic [31:0] slices;
+    reg_read(ADDR_STATUS, status);
+    reg_read(ADDR_SLICES, slices);
+    register_checks = register_checks + 2;
+    note($sformatf("%s: driver reads STATUS[1:0] = %0d%0d and SLICES = %0d", what, status[1], status[0], slices));
+    if (status[1:0] !== expected_state || slices !== expected_slices)
+      fail($sformatf("%s: STATUS[1:0] %b and SLICES %0d, expected %b and %0d", what, status[1:0], slices,
+                     expected_state, expected_slices));
+  endtask
+
+  // run: resets with the start-error interrupt raised, and starts repeated
+  // after a register port reset
+  task automatic run_start_error_reset();
+    int first;
+    int second;
+    int entry;
+    int ignored;
+
+    load_case("reset_small");
+    load_case("one_point");
+    reset_both();
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after both resets");
+
+    // both start errors raised, with one slice held in ingest and one pending
+    note("core reset with the start-error interrupt raised");
+    reg_write(ADDR_IRQ_ENABLE, BOTH_SOURCES);
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS");
+    first = add_entry(0);
+    second = add_entry(0);
+    geom_enable = 1'b0;
+    write_parameters(first);
+    start_entry_expect(first, ACTIVE | INGEST | IGNORED, "start with STATUS[8] set");
+    reg_write(ADDR_POINTS, points_of(second) - 1);
+    start_entry_expect(second, ACTIVE | PENDING | INGEST | IGNORED, "second start with STATUS[8] set");
+    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start while pending");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | IGNORED | REJECTED, "both start errors");
+    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "both start errors");
+
+    // core reset alone: cfg_irq falls while the core is in reset
+    irq_expected = -1;
+    fork
+      pulse_core_reset(long_reset_cycles(), -1, ignored);
+      begin
+        while (!core_in_reset)
+          @(negedge cfg_clk);
+        expect_irq(1'b0, core_reset_entry_time, "core reset with both start errors");
+        if (!core_in_reset)
+          fail("cfg_irq fell only after the core left reset");
+      end
+    join
+    geom_enable = 1'b1;
+    check_defaults("after a core reset with the start-error interrupt raised");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a core reset");
+
+    // start errors after the core reset, with cfg_irq held low throughout
+    irq_keep(ADDR_CONTROL, 32'h1, 1'b0, "start without POINTS after a core reset");
+    expect_interrupt_state(START_ERROR, IGNORED, "start without POINTS after a core reset");
+    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "start without POINTS after a core reset");
+    irq_keep(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b0, "slice-done enable alone after a core reset");
+    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables written again after a core reset");
+
+    // register port reset alone, with the interrupt raised and then low
+    note("register port reset with the start-error interrupt raised");
+    @(negedge cfg_clk);
+    pulse_cfg_reset(5);
+    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
+    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "after a port reset with cfg_irq high");
+    expect_interrupt_state(START_ERROR, IGNORED, "after a port reset with cfg_irq high");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a port reset");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after a port reset");
+    @(negedge cfg_clk);
+    pulse_cfg_reset(5);
+    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
+    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "after a port reset with cfg_irq low");
+    expect_interrupt_state(32'h0, 32'h0, "after a port reset with cfg_irq low");
+
+    // A start whose acknowledge is lost is repeated, as the interface
+    // requires. The core had performed it, so the repeat is ignored and
+    // raises the start-error interrupt while the slice runs.
+    note("start repeated after a port reset took its acknowledge, idle before it");
+    entry = add_entry(0);
+    write_parameters(entry);
+    geom_enable = 1'b0;
+    armed_count = entry + 1;
+    colors_due = colors_due + points_of(entry);
+    lost_start("idle");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after a port reset");
+    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED, "start repeated after a port reset");
+
+    // The driver tells a start that was performed from one that was not by
+    // STATUS[1:0] and SLICES: a slice active and none ended means it runs.
+    driver_check(2'b01, 0, "repeat ignored, slice running");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared while the slice runs");
+    geom_enable = 1'b1;
+    wait_done(entry + 1);
+    expect_irq(1'b1, slice_end_time[entry], "end of the slice started once");
+    expect_interrupt_state(SLICE_DONE, 32'h0, "end of the slice started once");
+    reg_expect(ADDR_SLICES, 32'd1, "end of the slice started once");
+    repeat (300) @(negedge clk);
+    expect_interrupt_state(SLICE_DONE, 32'h0, "no second slice after the repeated start");
+    reg_expect(ADDR_SLICES, 32'd1, "no second slice after the repeated start");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the repeated start");
+    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared");
+
+    // the same while a slice runs, so the lost start waits as pending and
+    // the repeat is rejected
+    note("start repeated after a port reset took its acknowledge, a slice running");
+    first = add_entry(0);
+    second = add_entry(0);
+    geom_enable = 1'b0;
+    write_parameters(first);
+    start_entry(first);
+    reg_write(ADDR_POINTS, points_of(second) - 1);
+    armed_count = second + 1;
+    colors_due = colors_due + points_of(second);
+    lost_start("slice running");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after a port reset, slice running");
+    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED,
+                           "start repeated after a port reset, slice running");
+    driver_check(2'b11, 1, "repeat rejected, slice pending");
+    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared while a slice waits");
+    irq_expected = -1;
+    geom_enable = 1'b1;
+    wait_done(second + 1);
+    expect_irq(1'b1, slice_end_time[second], "end of the pending slice");
+    repeat (300) @(negedge clk);
+    expect_interrupt_state(SLICE_DONE, 32'h0, "no third slice after the repeated start");
+    reg_expect(ADDR_SLICES, 32'd3, "no third slice after the repeated start");
+    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the pending slice");
+
+    // a short slice that ends before the repeat: SLICES moved on
+    note("start repeated after a port reset took its acknowledge, slice ended before the repeat");
+    entry = add_entry(1);
+    write_parameters(entry);
+    armed_count = entry + 1;
+    colors_due = colors_due + points_of(entry);
+    irq_expected = -1;
+    lost_start("short slice");
+    wait_done(entry + 1);
+    expect_irq(1'b1, slice_end_time[entry], "end of the short slice");
+    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the short slice");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after the short slice ended");
+    driver_check(2'b00, 4, "repeat ignored, slice already ended");
+    expect_interrupt_state(START_ERROR, IGNORED, "start repeated after the short slice ended");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after the short slice");
+
+    // A start without a POINTS write and no reset: neither STATUS[1:0] nor
+    // SLICES moved, so no slice started and the driver writes POINTS again.
+    note("start without a POINTS write, no port reset");
+    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without a POINTS write");
+    driver_check(2'b00, 4, "start ignored, no slice started");
+    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared before the start is written again");
+    entry = add_entry(1);
+    write_parameters(entry);
+    irq_expected = -1;
+    start_entry(entry);
+    wait_done(entry + 1);
+    expect_irq(1'b1, slice_end_time[entry], "slice started again");
+    expect_interrupt_state(SLICE_DONE, 32'h0, "slice started again");
+    reg_expect(ADDR_SLICES, 32'd5, "slice started again");
+    reg_expect(ADDR_REVISION, REVISION_VALUE, "at the end");
+  endtask
+
   // Enter test mode with a register request raised, shift, capture and
   // shift again with random scan data, then leave through both resets. The
   // streams restart with the given case during the resets.
@@ -1839,6 +2349,8 @@
       "cfg_reset":    run_cfg_reset();
       "shift":        run_shift();
       "revision":     run_revision();
+      "start_error":  run_start_error();
+      "start_error_reset": run_start_error_reset();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
 
