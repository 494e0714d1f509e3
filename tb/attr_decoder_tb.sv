// Attribute decoder testbench

module attr_decoder_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import attr_pkg::*;

  // case storage
  localparam int CASE_WORDS = 6145;
  localparam int SLOTS = 10;
  localparam int ENTRIES = 96;
  localparam logic [63:0] EMPTY_WORD = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [63:0] HEADER_FIELDS = 64'h0000_03FF_0F0F_07FF;

  // register map
  localparam logic [5:0] ADDR_CONTROL = 6'h00;
  localparam logic [5:0] ADDR_POINTS = 6'h01;
  localparam logic [5:0] ADDR_LEVELS = 6'h02;
  localparam logic [5:0] ADDR_BASE = 6'h03;
  localparam logic [5:0] ADDR_THRESHOLD = 6'h04;
  localparam logic [5:0] ADDR_STATUS = 6'h05;
  localparam logic [5:0] ADDR_IRQ_STATUS = 6'h06;
  localparam logic [5:0] ADDR_IRQ_ENABLE = 6'h07;
  localparam logic [5:0] ADDR_SLICES = 6'h08;
  localparam logic [5:0] ADDR_REVISION = 6'h09;

  // revision of this release, base layers 3 and metal 0
  localparam logic [31:0] REVISION_VALUE = 32'h0000_0300;

  // status fields
  localparam logic [31:0] ACTIVE = 32'h0000_0001;
  localparam logic [31:0] PENDING = 32'h0000_0002;
  localparam logic [31:0] POINTS_WRITTEN = 32'h0000_0004;
  localparam logic [31:0] INGEST = 32'h0000_0010;
  localparam logic [31:0] PREDICTION = 32'h0000_0030;
  localparam logic [31:0] PHASE = 32'h0000_0030;
  localparam logic [31:0] IGNORED = 32'h0000_0100;
  localparam logic [31:0] REJECTED = 32'h0000_0200;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0337;

  // interrupt fields
  localparam logic [31:0] SLICE_DONE = 32'h0000_0001;
  localparam logic [31:0] START_ERROR = 32'h0000_0002;
  localparam logic [31:0] BOTH_SOURCES = 32'h0000_0003;

  // clocks other than the core clock
  localparam real CFG_PERIOD = 10.0;
  localparam real TEST_PERIOD = 5.0;

  // An acknowledge that the core raised just before its reset can still cross
  // the synchronizer, so cfg_ack is tolerated for four cfg_clk cycles after
  // the core enters reset. Later ones fail.
  localparam real ACK_GRACE = 4.0 * CFG_PERIOD;

  // limits
  localparam int MAX_ERRORS = 10;
  localparam int CFG_TIMEOUT = 400;
  localparam int STALL_LIMIT = 30000;
  localparam int IRQ_DELAY = 4;
  localparam int RATE_LIMIT = (32 + LANES - 1) / LANES;

  // ports, with both resets asserted from the start
  logic        clk;
  logic        rst_n = 1'b0;
  logic        geom_valid = 1'b0;
  logic        geom_ready;
  logic [63:0] geom_data = 64'h0;
  logic        res_valid = 1'b0;
  logic        res_ready;
  logic [47:0] res_data = 48'h0;
  logic        out_valid;
  logic        out_ready = 1'b0;
  logic [63:0] out_data;
  logic        cfg_clk;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_write = 1'b0;
  logic [5:0]  cfg_addr = 6'h0;
  logic [31:0] cfg_wdata = 32'h0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;
  logic        cfg_irq;
  logic        test_clk;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'h0;
  logic [15:0] scan_out;

  attr_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .geom_valid (geom_valid),
    .geom_ready (geom_ready),
    .geom_data  (geom_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .test_clk   (test_clk),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // run settings
  string test_name;
  int    seed;
  real   period_ns;
  int    max_errors = MAX_ERRORS;
  longint watchdog_cycles = 300000;

  // Both functional clocks stop low at their next edge while clocks_stopped
  // is set, as they are held in test mode, and restart with a rising edge.
  bit clocks_stopped = 1'b0;

  // core clock
  initial begin
    real period;
    period = 1.0;
    void'($value$plusargs("period_ns=%f", period));
    clk = 1'b0;
    forever begin
      #(period / 2.0);
      clk = ~clk & ~clocks_stopped;
    end
  end

  // register port clock, offset from the core clock edges
  initial begin
    cfg_clk = 1'b0;
    #3.3;
    forever begin
      #(CFG_PERIOD / 2.0);
      cfg_clk = ~cfg_clk & ~clocks_stopped;
    end
  end

  // test clock
  initial begin
    test_clk = 1'b0;
    #1.2;
    forever begin
      #(TEST_PERIOD / 2.0);
      test_clk = ~test_clk;
    end
  end

  // error reporting
  int error_count = 0;

  function automatic void fail(input string message);
    error_count = error_count + 1;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (error_count >= max_errors) begin
      $display("BENCH FAIL: stopped after %0d errors", error_count);
      $finish;
    end
  endfunction

  function automatic string pick(input bit condition, input string chosen, input string other);
    if (condition)
      return chosen;
    return other;
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  // xorshift generator, identical in every simulator
  function automatic logic [31:0] shuffle(input logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // case files
  logic [63:0] file_words [0:CASE_WORDS];
  logic [63:0] slot_words [0:SLOTS*CASE_WORDS-1];
  string       slot_name [0:SLOTS-1];
  int          slot_points [0:SLOTS-1];
  int          slot_levels [0:SLOTS-1];
  int          slot_base [0:SLOTS-1];
  int          slot_threshold [0:SLOTS-1];
  int          slot_count = 0;
  bit          index_seen [0:2047];

  task automatic load_case(input string name);
    int slot;
    int points;
    int levels;
    logic [63:0] header;
    logic [63:0] word;

    slot = slot_count;
    if (slot >= SLOTS) begin
      fail("too many case files in one run");
      return;
    end

    // read into a buffer filled with a marker, so length and holes show
    for (int k = 0; k <= CASE_WORDS; k++)
      file_words[k] = EMPTY_WORD;
    $readmemh({"tests/cases/", name, ".memh"}, file_words);

    // check the header
    header = file_words[0];
    if ($isunknown(header) || header === EMPTY_WORD || (header & ~HEADER_FIELDS) != 64'h0) begin
      fail($sformatf("case %s: missing file or bad header 0x%016h", name, header));
      $display("BENCH FAIL: case file %s", name);
      $finish;
    end
    points = int'(header[10:0]) + 1;
    levels = int'(header[19:16]) + 1;

    // check the length, exactly 3N + 1 words
    if (file_words[3 * points] === EMPTY_WORD || file_words[3 * points + 1] !== EMPTY_WORD)
      fail($sformatf("case %s: file is not 3N+1 words long for N = %0d", name, points));

    // check residual words and the expected colors
    for (int k = 0; k < points; k++)
      index_seen[k] = 1'b0;
    for (int rank = 0; rank < points; rank++) begin
      word = file_words[1 + points + rank];
      if ($isunknown(word) || word[63:48] != 16'h0)
        fail($sformatf("case %s: residual of rank %0d is 0x%016h", name, rank, word));
      word = file_words[1 + 2 * points + rank];
      if ($isunknown(word) || word[62:45] != 18'h0 || word[63] != (rank == points - 1)
          || int'(word[40:30]) >= points || int'(word[44:41]) >= levels || index_seen[word[40:30]])
        fail($sformatf("case %s: expected color of rank %0d is 0x%016h", name, rank, word));
      else
        index_seen[word[40:30]] = 1'b1;
    end

    // a run cannot go on from a bad case file
    if (error_count > 0) begin
      $display("BENCH FAIL: case file %s", name);
      $finish;
    end

    // keep the case
    for (int k = 0; k < CASE_WORDS; k++)
      slot_words[slot * CASE_WORDS + k] = file_words[k];
    slot_name[slot] = name;
    slot_points[slot] = points;
    slot_levels[slot] = levels;
    slot_base[slot] = int'(header[27:24]);
    slot_threshold[slot] = int'(header[41:32]);
    slot_count = slot_count + 1;
    note($sformatf("case %s: N %0d, L %0d, B %0d, T %0d", name, points, levels,
                   slot_base[slot], slot_threshold[slot]));
  endtask

  // counters
  longint cycle = 0;
  longint last_progress_cycle = 0;
  longint colors_checked = 0;
  longint colors_due = 0;
  longint geom_words = 0;
  longint res_words = 0;
  longint hold_checks = 0;
  longint quiet_edges = 0;
  longint test_edges = 0;
  longint geom_ready_alone = 0;
  longint res_ready_alone = 0;
  longint out_valid_alone = 0;
  int     cfg_accesses = 0;
  int     register_checks = 0;
  longint irq_checks = 0;

  // slices in stream order, and what the bench expects of them
  int     entry_slot [0:ENTRIES-1];
  int     entry_count = 0;
  int     armed_count = 0;
  int     done_count = 0;
  int     slices_done = 0;
  longint first_geom_cycle [0:ENTRIES-1] = '{default: 0};
  longint first_color_cycle [0:ENTRIES-1] = '{default: 0};
  longint last_color_cycle [0:ENTRIES-1] = '{default: 0};
  real    slice_end_time [0:ENTRIES-1] = '{default: 0.0};

  // stream positions: slice entry and word within it
  int geom_entry = 0;
  int geom_index = 0;
  int res_entry = 0;
  int res_rank = 0;
  int out_entry = 0;
  int out_rank = 0;

  function automatic int points_of(input int entry);
    return slot_points[entry_slot[entry]];
  endfunction

  function automatic string name_of(input int entry);
    return slot_name[entry_slot[entry]];
  endfunction

  function automatic logic [63:0] case_word(input int entry, input int index);
    return slot_words[entry_slot[entry] * CASE_WORDS + index];
  endfunction

  function automatic int add_entry(input int slot);
    if (entry_count >= ENTRIES) begin
      fail($sformatf("more than %0d slices in one run", ENTRIES));
      $display("BENCH FAIL: slice table full");
      $finish;
    end
    entry_slot[entry_count] = slot;
    entry_count = entry_count + 1;
    return entry_count - 1;
  endfunction

  // abandonment requests to the core monitor
  int abandon_requests = 0;
  int abandons_done = 0;

  // Drop every queued or running slice, as after a core reset. The streams
  // then restart with the next entry that is added. The core monitor does
  // this when asked, so that all stream positions change in one process.
  task automatic request_abandon();
    abandon_requests = abandon_requests + 1;
    while (abandons_done != abandon_requests)
      @(negedge clk);
  endtask

  function automatic void abandon_slices();
    for (int entry = done_count; entry < armed_count; entry++)
      colors_due = colors_due - points_of(entry) + (entry == out_entry ? out_rank : 0);
    armed_count = entry_count;
    done_count = entry_count;
    geom_entry = entry_count;
    geom_index = 0;
    res_entry = entry_count;
    res_rank = 0;
    out_entry = entry_count;
    out_rank = 0;
  endfunction

  // stream driver settings
  bit          geom_enable = 1'b1;
  bit          res_enable = 1'b1;
  bit          out_enable = 1'b1;
  int          geom_gap = 0;
  int          res_gap = 0;
  int          out_stall = 0;
  logic [31:0] geom_random;
  logic [31:0] res_random;
  logic [31:0] out_random;
  logic [31:0] misc_random;

  // Drive the streams on the falling edge. A word that was offered and not
  // taken may be withdrawn and offered again later, which the interface allows.
  always @(negedge clk) begin
    geom_random = shuffle(geom_random);
    if (geom_enable && geom_entry < entry_count && geom_random % 100 >= geom_gap) begin
      geom_valid = 1'b1;
      geom_data = case_word(geom_entry, 1 + geom_index);
    end else begin
      geom_valid = 1'b0;
      geom_data = {geom_random, ~geom_random};
    end

    res_random = shuffle(res_random);
    if (res_enable && res_entry < entry_count && res_random % 100 >= res_gap) begin
      res_valid = 1'b1;
      res_data = case_word(res_entry, 1 + points_of(res_entry) + res_rank)[47:0];
    end else begin
      res_valid = 1'b0;
      res_data = {res_random[15:0], ~res_random};
    end

    out_random = shuffle(out_random);
    out_ready = out_enable && out_random % 100 >= out_stall;
  end

  // core reset tracking
  int  core_low_edges = 0;
  int  core_high_edges = 0;
  bit  core_in_reset = 1'b0;
  bit  core_quiet = 1'b0;
  bit  core_judging = 1'b0;
  real core_reset_entry_time = 0.0;
  real core_reset_exit_time = 0.0;

  // color hold check
  bit          held_valid = 1'b0;
  logic [63:0] held_data = 64'h0;

  // test mode check
  bit test_checking = 1'b0;

  function automatic string describe_color(input logic [63:0] word);
    return $sformatf("0x%016h (index %0d, level %0d, color %0d %0d %0d, last %0b)", word,
                     word[40:30], word[44:41], word[9:0], word[19:10], word[29:20], word[63]);
  endfunction

  function automatic void check_test_outputs(input string clock_name);
    test_edges = test_edges + 1;
    if ({geom_ready, res_ready, out_valid, cfg_ack, cfg_irq} !== 5'b0)
      fail($sformatf("in test mode at %s: geom_ready %b res_ready %b out_valid %b cfg_ack %b cfg_irq %b",
                     clock_name, geom_ready, res_ready, out_valid, cfg_ack, cfg_irq));
  endfunction

  function automatic void check_geometry(input int active);
    if (geom_ready !== 1'b1)
      return;
    if (geom_valid !== 1'b1)
      geom_ready_alone = geom_ready_alone + 1;
    if (active < 0 || geom_entry != active) begin
      fail($sformatf("geom_ready high with no geometry due (slice entry %0d, word %0d)", geom_entry, geom_index));
      return;
    end
    if (geom_valid !== 1'b1)
      return;
    if (geom_index == 0)
      first_geom_cycle[geom_entry] = cycle;
    geom_words = geom_words + 1;
    last_progress_cycle = cycle;
    geom_index = geom_index + 1;
    if (geom_index == points_of(geom_entry)) begin
      geom_index = 0;
      geom_entry = geom_entry + 1;
    end
  endfunction

  function automatic void check_residual(input int active);
    if (res_ready !== 1'b1)
      return;
    if (res_valid !== 1'b1)
      res_ready_alone = res_ready_alone + 1;
    if (active < 0 || res_entry != active) begin
      fail($sformatf("res_ready high with no residual due (slice entry %0d, rank %0d)", res_entry, res_rank));
      return;
    end
    if (res_valid !== 1'b1)
      return;
    res_words = res_words + 1;
    last_progress_cycle = cycle;
    res_rank = res_rank + 1;
    if (res_rank == points_of(res_entry)) begin
      res_rank = 0;
      res_entry = res_entry + 1;
    end
  endfunction

  function automatic void check_color(input int active);
    logic [63:0] expected;
    int points;

    // a word not taken must stay on the port unchanged
    if (held_valid) begin
      hold_checks = hold_checks + 1;
      if (out_valid !== 1'b1 || out_data !== held_data)
        fail($sformatf("color word changed before it was taken: out_valid %b, %s, was %s",
                       out_valid, describe_color(out_data), describe_color(held_data)));
    end
    held_valid = out_valid === 1'b1 && out_ready !== 1'b1;
    held_data = out_data;

    if (out_valid !== 1'b1)
      return;
    if (out_ready !== 1'b1)
      out_valid_alone = out_valid_alone + 1;
    if (active < 0 || out_entry != active) begin
      fail($sformatf("out_valid high with no color due: %s", describe_color(out_data)));
      held_valid = 1'b0;
      return;
    end
    if (out_ready !== 1'b1)
      return;

    // compare the word taken with the case file
    points = points_of(out_entry);
    expected = case_word(out_entry, 1 + 2 * points + out_rank);
    colors_checked = colors_checked + 1;
    if (out_data !== expected)
      fail($sformatf("%s rank %0d: expected %s, got %s", name_of(out_entry), out_rank,
                     describe_color(expected), describe_color(out_data)));
    if (out_rank == 0)
      first_color_cycle[out_entry] = cycle;
    last_progress_cycle = cycle;
    out_rank = out_rank + 1;
    if (out_rank == points) begin
      last_color_cycle[out_entry] = cycle;
      slice_end_time[out_entry] = $realtime;
      note($sformatf("slice %0d (%s) done: %0d colors compared, %0d cycles from its first geometry word",
                     out_entry, name_of(out_entry), points, cycle - first_geom_cycle[out_entry]));
      out_rank = 0;
      out_entry = out_entry + 1;
      done_count = done_count + 1;
      slices_done = slices_done + 1;
    end
  endfunction

  function automatic void check_streams();
    int active;
    if ($isunknown({geom_ready, res_ready, out_valid})) begin
      fail($sformatf("unknown handshake: geom_ready %b res_ready %b out_valid %b", geom_ready, res_ready, out_valid));
      return;
    end
    if (core_quiet) begin
      quiet_edges = quiet_edges + 1;
      held_valid = 1'b0;
      if (geom_ready || res_ready || out_valid)
        fail($sformatf("core in reset: geom_ready %b res_ready %b out_valid %b", geom_ready, res_ready, out_valid));
      return;
    end
    active = done_count < armed_count ? done_count : -1;
    check_geometry(active);
    check_residual(active);
    check_color(active);
  endfunction

  // core monitor
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (rst_n === 1'b0) begin
      core_high_edges = 0;
      core_low_edges = core_low_edges + 1;
      if (core_low_edges == 2) begin
        core_in_reset = 1'b1;
        core_reset_entry_time = $realtime;
      end
      core_quiet = core_low_edges >= 3;
      if (core_quiet && test_mode === 1'b0)
        core_judging = 1'b1;
    end else begin
      core_low_edges = 0;
      core_high_edges = core_high_edges + 1;
      core_quiet = core_in_reset;
      if (core_in_reset && core_high_edges == 2) begin
        core_in_reset = 1'b0;
        core_reset_exit_time = $realtime;
      end
    end
    if (cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: run not finished after %0d cycles", cycle));
      $display("BENCH FAIL: watchdog");
      $finish;
    end
    if (test_checking)
      check_test_outputs("clk");
    if (core_judging && test_mode === 1'b0)
      check_streams();
    if (abandons_done != abandon_requests) begin
      abandon_slices();
      held_valid = 1'b0;
      abandons_done = abandon_requests;
    end
  end

  // register port state
  int          cfg_low_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_in_reset = 1'b0;
  bit          cfg_quiet = 1'b0;
  bit          cfg_judging = 1'b0;
  int          cfg_acks = 0;
  int          cfg_abandons = 0;
  bit          cfg_ack_before = 1'b0;
  logic [31:0] cfg_read_data = 32'h0;
  real         cfg_ack_time = 0.0;
  real         cfg_free_time = -1.0;
  int          irq_expected = -1;

  function automatic void check_register_port();
    if ($isunknown({cfg_ack, cfg_irq})) begin
      fail($sformatf("unknown register port output: cfg_ack %b cfg_irq %b", cfg_ack, cfg_irq));
      return;
    end
    if (cfg_ack) begin
      if (cfg_quiet)
        fail("cfg_ack high while the register port is in reset");
      else if (core_in_reset && $realtime > core_reset_entry_time + ACK_GRACE)
        fail($sformatf("cfg_ack high %0.1f ns after the core entered reset", $realtime - core_reset_entry_time));
      else if (cfg_low_edges > 0)
        ;
      else if (cfg_ack_before)
        fail("cfg_ack high for more than one cycle");
      else if (cfg_req !== 1'b1)
        fail("cfg_ack with no request");
      else begin
        cfg_acks = cfg_acks + 1;
        cfg_ack_time = $realtime;
        cfg_read_data = cfg_rdata;
        if (cfg_write === 1'b1 && cfg_rdata !== 32'h0)
          fail($sformatf("cfg_rdata 0x%08h in a write acknowledge", cfg_rdata));
      end
    end else if (cfg_rdata !== 32'h0)
      fail($sformatf("cfg_rdata 0x%08h outside an acknowledge", cfg_rdata));
    if (irq_expected >= 0) begin
      irq_checks = irq_checks + 1;
      if (cfg_irq !== irq_expected[0])
        fail($sformatf("cfg_irq %b, expected %0d", cfg_irq, irq_expected));
    end
  endfunction

  // register port monitor
  always @(posedge cfg_clk) begin
    if (cfg_rst_n === 1'b0) begin
      cfg_high_edges = 0;
      cfg_low_edges = cfg_low_edges + 1;
      if (cfg_low_edges == 2)
        cfg_in_reset = 1'b1;
      cfg_quiet = cfg_low_edges >= 3;
      if (cfg_quiet && test_mode === 1'b0)
        cfg_judging = 1'b1;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges = cfg_high_edges + 1;
      cfg_quiet = cfg_in_reset;
      if (cfg_in_reset && cfg_high_edges == 2)
        cfg_in_reset = 1'b0;
    end
    if (test_checking)
      check_test_outputs("cfg_clk");
    if (cfg_judging && core_judging && test_mode === 1'b0)
      check_register_port();
    cfg_ack_before = cfg_ack === 1'b1;
  end

  // test clock monitor
  always @(posedge test_clk) begin
    if (test_checking)
      check_test_outputs("test_clk");
  end

  // Access a register. Counters, rather than flags, pass the acknowledge and
  // the port reset to this task, so no simulator can carry a stale flag value
  // across a wait.
  task automatic cfg_access(input logic write, input logic [5:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    int cycles;
    int acks;
    int abandons;

    // present the request, in the cycle after the last acknowledge if chained
    if ($realtime != cfg_free_time)
      @(negedge cfg_clk);
    misc_random = shuffle(misc_random);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = write ? data : misc_random;
    acks = cfg_acks;
    abandons = cfg_abandons;
    cfg_accesses = cfg_accesses + 1;

    // hold it until the acknowledge was sampled or the port was reset
    completed = 1'b0;
    read_data = 32'h0;
    cycles = 0;
    while (!completed && cfg_abandons == abandons && cycles <= CFG_TIMEOUT) begin
      @(negedge cfg_clk);
      cycles = cycles + 1;
      if (cfg_acks != acks) begin
        completed = 1'b1;
        read_data = cfg_read_data;
      end
    end
    if (!completed && cfg_abandons == abandons)
      fail($sformatf("no cfg_ack for %s of address 0x%02h after %0d cycles",
                     pick(write, "a write", "a read"), address, CFG_TIMEOUT));
    cfg_req = 1'b0;
    cfg_free_time = $realtime;
  endtask

  function automatic string register_name(input logic [5:0] address);
    case (address)
      ADDR_CONTROL:    return "CONTROL";
      ADDR_POINTS:     return "POINTS";
      ADDR_LEVELS:     return "LEVELS";
      ADDR_BASE:       return "BASE";
      ADDR_THRESHOLD:  return "THRESHOLD";
      ADDR_STATUS:     return "STATUS";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_SLICES:     return "SLICES";
      ADDR_REVISION:   return "REVISION";
      default:         return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  task automatic reg_write(input logic [5:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    cfg_access(1'b1, address, data, ignored, completed);
  endtask

  task automatic reg_read(input logic [5:0] address, output logic [31:0] data);
    bit completed;
    cfg_access(1'b0, address, 32'h0, data, completed);
  endtask

  task automatic reg_expect(input logic [5:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;
    reg_read(address, data);
    register_checks = register_checks + 1;
    if (data !== expected)
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", what, register_name(address), data, expected));
  endtask

  function automatic void check_status(input logic [31:0] status, input string what);
    register_checks = register_checks + 1;
    if ((status & ~STATUS_FIELDS) != 32'h0 || status[0] != (status[5:4] != 2'd0))
      fail($sformatf("%s: STATUS 0x%08h is inconsistent", what, status));
  endfunction

  task automatic check_defaults(input string what);
    reg_expect(ADDR_CONTROL, 32'h0, what);
    reg_expect(ADDR_POINTS, 32'd2047, what);
    reg_expect(ADDR_LEVELS, 32'd15, what);
    reg_expect(ADDR_BASE, 32'd15, what);
    reg_expect(ADDR_THRESHOLD, 32'd1023, what);
    reg_expect(ADDR_STATUS, 32'h0, what);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, what);
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, what);
    reg_expect(ADDR_SLICES, 32'h0, what);
  endtask

  // Wait for cfg_irq to reach a level within the synchronizer delay of an
  // event, then keep checking it at that level on every cfg_clk edge.
  task automatic expect_irq(input logic level, input real since, input string what);
    irq_expected = -1;
    while (cfg_irq !== level && $realtime - since <= IRQ_DELAY * CFG_PERIOD)
      @(negedge cfg_clk);
    irq_checks = irq_checks + 1;
    if (cfg_irq !== level)
      fail($sformatf("%s: cfg_irq not %b within %0d cfg_clk cycles", what, level, IRQ_DELAY));
    irq_expected = int'(level);
  endtask

  // Write a register that moves cfg_irq, leaving the level unchecked until
  // the synchronizer delay after the acknowledge has passed.
  task automatic irq_write(input logic [5:0] address, input logic [31:0] data, input logic level,
                           input string what);
    irq_expected = -1;
    reg_write(address, data);
    expect_irq(level, cfg_ack_time, what);
  endtask

  // cfg_irq edges, counted as they happen
  int   irq_rises = 0;
  int   irq_falls = 0;
  logic irq_seen = 1'b0;

  always @(cfg_irq) begin
    if (cfg_irq === 1'b1 && irq_seen !== 1'b1)
      irq_rises = irq_rises + 1;
    if (cfg_irq !== 1'b1 && irq_seen === 1'b1)
      irq_falls = irq_falls + 1;
    irq_seen = cfg_irq;
  end

  // Check that cfg_irq made exactly the edges given since a count was taken
  function automatic void check_irq_edges(input int rises, input int falls, input int expected_rises,
                                          input int expected_falls, input string what);
    irq_checks = irq_checks + 1;
    if (irq_rises - rises != expected_rises || irq_falls - falls != expected_falls)
      fail($sformatf("%s: cfg_irq rose %0d and fell %0d times, expected %0d and %0d", what,
                     irq_rises - rises, irq_falls - falls, expected_rises, expected_falls));
  endfunction

  // Write a register that must move cfg_irq to a level in one edge, and
  // check that it settles there.
  task automatic irq_change(input logic [5:0] address, input logic [31:0] data, input logic level,
                            input string what);
    int rises;
    int falls;
    rises = irq_rises;
    falls = irq_falls;
    irq_write(address, data, level, what);
    repeat (IRQ_DELAY) @(negedge cfg_clk);
    check_irq_edges(rises, falls, int'(level), int'(!level), what);
  endtask

  // Write a register that must leave cfg_irq at its level, checked on every
  // cfg_clk edge through the access and the synchronizer delay after it.
  task automatic irq_keep(input logic [5:0] address, input logic [31:0] data, input logic level,
                          input string what);
    int rises;
    int falls;
    irq_checks = irq_checks + 1;
    if (cfg_irq !== level)
      fail($sformatf("%s: cfg_irq %b before the write, expected %b", what, cfg_irq, level));
    irq_expected = int'(level);
    rises = irq_rises;
    falls = irq_falls;
    reg_write(address, data);
    repeat (IRQ_DELAY) @(negedge cfg_clk);
    check_irq_edges(rises, falls, 0, 0, what);
  endtask

  // Read both interrupt registers and STATUS
  task automatic expect_interrupt_state(input logic [31:0] irq_status, input logic [31:0] status,
                                        input string what);
    reg_expect(ADDR_IRQ_STATUS, irq_status, what);
    reg_expect(ADDR_STATUS, status, what);
  endtask

  // slice control
  task automatic write_parameters(input int entry);
    int slot;
    slot = entry_slot[entry];
    reg_write(ADDR_POINTS, slot_points[slot] - 1);
    reg_write(ADDR_LEVELS, slot_levels[slot] - 1);
    reg_write(ADDR_BASE, slot_base[slot]);
    reg_write(ADDR_THRESHOLD, slot_threshold[slot]);
  endtask

  task automatic expect_parameters(input int entry, input string what);
    int slot;
    slot = entry_slot[entry];
    reg_expect(ADDR_POINTS, slot_points[slot] - 1, what);
    reg_expect(ADDR_LEVELS, slot_levels[slot] - 1, what);
    reg_expect(ADDR_BASE, slot_base[slot], what);
    reg_expect(ADDR_THRESHOLD, slot_threshold[slot], what);
  endtask

  // Arm the streams for the entry, then write the start. The start must be
  // accepted, so the status read after it has bits 2, 8 and 9 clear.
  task automatic start_entry(input int entry);
    logic [31:0] status;
    armed_count = entry + 1;
    colors_due = colors_due + points_of(entry);
    last_progress_cycle = cycle;
    note($sformatf("start slice %0d (%s)", entry, name_of(entry)));
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, status);
    check_status(status, "after a start");
    if ((status & (POINTS_WRITTEN | IGNORED | REJECTED)) != 32'h0)
      fail($sformatf("start of slice %0d not accepted: STATUS 0x%08h", entry, status));
  endtask

  task automatic wait_not_pending();
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      check_status(status, "while waiting for a pending start");
      polls = polls + 1;
    end while (status[1] && polls < 5000);
    if (status[1])
      fail("start still pending after 5000 status reads");
  endtask

  task automatic wait_done(input int count);
    last_progress_cycle = cycle;
    while (done_count < count) begin
      @(negedge clk);
      if (cycle - last_progress_cycle > STALL_LIMIT) begin
        fail($sformatf("no stream transfer for %0d cycles: slice %0d at geometry %0d, residual %0d, color %0d",
                       STALL_LIMIT, done_count, geom_index, res_rank, out_rank));
        return;
      end
    end
  endtask

  // Decode entries first to last back to back. Each start after the first is
  // written while the slice before it runs, so it waits as the pending start.
  task automatic run_sequence(input int first, input int last);
    for (int entry = first; entry <= last; entry++) begin
      write_parameters(entry);
      if (entry > first)
        wait_not_pending();
      start_entry(entry);
    end
    wait_done(last + 1);
  endtask

  // resets
  task automatic reset_both();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    request_abandon();
    irq_expected = 0;
    note("both domains out of reset");
  endtask

  // Pulse the core reset for a number of core cycles. The streams restart
  // with the given case just before the release, and the task returns in
  // the first cycle after the core leaves reset.
  task automatic pulse_core_reset(input int cycles, input int restart_slot, output int restart_entry);
    note($sformatf("core reset for %0d cycles", cycles));
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    request_abandon();
    restart_entry = restart_slot >= 0 ? add_entry(restart_slot) : -1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);
    @(negedge clk);
  endtask

  // Pulse the register port reset from the current time, which must be a
  // falling edge of cfg_clk. The host drops its request with it, and may
  // present the next one as soon as the task returns, in the first cycle
  // after the port leaves reset.
  task automatic pulse_cfg_reset(input int cycles);
    cfg_rst_n = 1'b0;
    cfg_req = 1'b0;
    cfg_abandons = cfg_abandons + 1;
    repeat (cycles) @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_free_time = $realtime;
  endtask

  // A core reset longer than the acknowledge grace, so that an acknowledge
  // either precedes the grace or follows the reset.
  function automatic int long_reset_cycles();
    return int'((ACK_GRACE + 60.0) / period_ns);
  endfunction

  // figures
  function automatic real rate_of(input int entry);
    return real'(last_color_cycle[entry] - first_color_cycle[entry]) / real'(points_of(entry) - 1);
  endfunction

  // run: sustained workload
  task automatic run_workload();
    int first;
    int second;
    real rate;

    load_case("workload_a");
    load_case("workload_b");
    reset_both();
    first = add_entry(0);
    second = add_entry(1);
    run_sequence(first, second);

    // throughput of each slice
    $display("workload_a point_cycles %0.3f slice_cycles %0d", rate_of(first),
             last_color_cycle[first] - first_geom_cycle[first]);
    rate = rate_of(second);
    $display("FIGURE lanes %0d", LANES);
    $display("FIGURE point_cycles %0.3f", rate);
    $display("FIGURE slice_cycles %0d", last_color_cycle[second] - first_geom_cycle[second]);
    if (rate > real'(RATE_LIMIT))
      fail($sformatf("workload_b: %0.3f cycles a point, above %0d", rate, RATE_LIMIT));

    // registers after two slices
    reg_expect(ADDR_SLICES, 32'd2, "after the workload");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "after the workload");
    reg_expect(ADDR_STATUS, 32'h0, "after the workload");
  endtask

  // run: dependent chain at full rate
  task automatic run_chain();
    int entry;
    real rate;

    load_case("chain");
    reset_both();
    entry = add_entry(0);
    run_sequence(entry, entry);
    rate = rate_of(entry);
    $display("FIGURE chain_point_cycles %0.3f", rate);
    if (rate > real'(RATE_LIMIT))
      fail($sformatf("chain: %0.3f cycles a point, above %0d", rate, RATE_LIMIT));
  endtask

  // run: random slices with random gaps
  task automatic run_random();
    load_case("random_0");
    load_case("random_1");
    load_case("random_2");
    load_case("random_3");
    load_case("random_4");
    load_case("random_5");
    reset_both();
    geom_gap = 10;
    res_gap = 10;
    out_stall = 10;
    for (int slot = 0; slot < 6; slot++)
      void'(add_entry(slot));
    run_sequence(0, 5);
    reg_expect(ADDR_SLICES, 32'd6, "after six slices");
  endtask

  // run: corner cases of the function
  task automatic run_edge();
    load_case("dup");
    load_case("full_region");
    load_case("short_region");
    load_case("levels_1");
    load_case("levels_16");
    load_case("one_point");
    load_case("wide_node");
    load_case("siblings");
    reset_both();
    for (int slot = 0; slot < 8; slot++)
      void'(add_entry(slot));
    run_sequence(0, 7);
    reg_expect(ADDR_SLICES, 32'd8, "after eight slices");
  endtask

  // Stop the color stream for 400 cycles in the second slice's prediction.
  // Residuals may fill the buffers in the first half, never in the second.
  task automatic color_stall(input int entry);
    longint residuals_half;
    while (!(out_entry == entry && out_rank >= 16))
      @(negedge clk);
    note("color stream stopped for 400 cycles");
    out_enable = 1'b0;
    repeat (200) @(negedge clk);
    residuals_half = res_words;
    repeat (200) @(negedge clk);
    if (res_words != residuals_half)
      fail($sformatf("%0d residuals taken in the second half of a color stall", res_words - residuals_half));
    if (!held_valid)
      fail("no color word waiting at the end of a color stall");
    out_enable = 1'b1;
    note("color stream released");
  endtask

  // run: back pressure and gaps on every stream
  task automatic run_backpressure();
    load_case("dup");
    load_case("random_4");
    load_case("siblings");
    reset_both();
    geom_gap = 40;
    res_gap = 40;
    out_stall = 50;
    for (int slot = 0; slot < 3; slot++)
      void'(add_entry(slot));
    fork
      run_sequence(0, 2);
      color_stall(1);
    join

    // each side must have raised its handshake without waiting for the other
    note($sformatf("geom_ready alone %0d, res_ready alone %0d, out_valid alone %0d cycles",
                   geom_ready_alone, res_ready_alone, out_valid_alone));
    if (geom_ready_alone == 0 || res_ready_alone == 0 || out_valid_alone == 0)
      fail("a ready or valid output waited for the other side of its handshake");
    reg_expect(ADDR_SLICES, 32'd3, "after three slices");
  endtask

  // Poll STATUS until the prediction phase, checking that the phases
  // advance and that ingest, ordering and prediction are each seen.
  task automatic watch_phases();
    logic [31:0] status;
    bit seen [0:3];
    int previous;
    int polls;
    for (int phase = 0; phase < 4; phase++)
      seen[phase] = 1'b0;
    previous = 1;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, status);
      check_status(status, "phase poll");
      if (int'(status[5:4]) < previous)
        fail($sformatf("phase went back from %0d to %0d", previous, status[5:4]));
      previous = int'(status[5:4]);
      seen[status[5:4]] = 1'b1;
      polls = polls + 1;
    end while (status[5:4] != 2'd3 && polls < 2000);
    note($sformatf("phases seen in %0d polls: ingest %0b, ordering %0b, prediction %0b",
                   polls, seen[1], seen[2], seen[3]));
    if (!seen[1] || !seen[2] || !seen[3])
      fail("STATUS phase did not show ingest, ordering and prediction in turn");
  endtask

  // run: parameters, starts and registers
  task automatic run_params();
    int old_entry;
    int new_entry;
    logic [31:0] mask [0:8];
    logic [31:0] pattern;

    load_case("params_old");
    load_case("params_new");
    reset_both();
    old_entry = add_entry(0);
    new_entry = add_entry(1);

    // defaults
    check_defaults("after reset");

    // start without a POINTS write, with geometry offered all along
    note("start without a POINTS write");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, IGNORED, "start without POINTS");
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start without POINTS");
    reg_write(ADDR_STATUS, 32'h0);
    reg_expect(ADDR_STATUS, IGNORED, "writing 0 to STATUS");
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "writing 0 to STATUS");
    reg_write(ADDR_STATUS, IGNORED);
    reg_expect(ADDR_STATUS, 32'h0, "clearing STATUS[8]");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "clearing STATUS[8]");
    reg_write(ADDR_CONTROL, 32'hFFFF_FFFE);
    reg_expect(ADDR_STATUS, 32'h0, "CONTROL written with bit 0 clear");

    // read-back and field widths of the writable registers
    note("register read-back");
    mask[ADDR_POINTS] = 32'h7FF;
    mask[ADDR_LEVELS] = 32'hF;
    mask[ADDR_BASE] = 32'hF;
    mask[ADDR_THRESHOLD] = 32'h3FF;
    mask[ADDR_IRQ_ENABLE] = 32'h3;
    for (int address = 1; address <= 7; address++) begin
      if (address == 5 || address == 6)
        continue;
      misc_random = shuffle(misc_random);
      pattern = misc_random;
      reg_write(address[5:0], 32'hFFFF_FFFF);
      reg_expect(address[5:0], mask[address], "all ones written");
      reg_write(address[5:0], 32'h0);
      reg_expect(address[5:0], 32'h0, "zero written");
      reg_write(address[5:0], pattern);
      reg_expect(address[5:0], pattern & mask[address], "pattern written");
      reg_write(address[5:0], ~pattern);
      reg_expect(address[5:0], ~pattern & mask[address], "inverse pattern written");
    end
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "after POINTS writes");

    // read-only fields and registers
    reg_write(ADDR_STATUS, ~(IGNORED | REJECTED));
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "read-only STATUS bits written");
    reg_write(ADDR_IRQ_STATUS, 32'hFFFF_FFFE);
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS written");
    reg_write(ADDR_SLICES, 32'hFFFF_FFFF);
    reg_expect(ADDR_SLICES, 32'h0, "SLICES written");

    // REVISION and the unlisted addresses
    note("REVISION and unlisted addresses");
    for (int address = 9; address < 64; address++)
      reg_write(address[5:0], 32'hFFFF_FFFF);
    for (int address = 9; address < 64; address++)
      reg_expect(address[5:0], address == 9 ? REVISION_VALUE : 32'h0,
                 pick(address == 9, "REVISION written", "unlisted address"));
    reg_expect(ADDR_CONTROL, 32'h0, "after unlisted writes");
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "after unlisted writes");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "after unlisted writes");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "after unlisted writes");
    reg_expect(ADDR_SLICES, 32'h0, "after unlisted writes");

    // first slice, held in ingest until the status is seen
    note("params_old: start with the geometry held back");
    write_parameters(old_entry);
    expect_parameters(old_entry, "params_old written");
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "params_old written");
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    geom_enable = 1'b0;
    out_enable = 1'b0;
    start_entry(old_entry);
    reg_expect(ADDR_STATUS, ACTIVE | INGEST, "params_old started");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, ACTIVE | INGEST | IGNORED, "second start without POINTS");
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "second start without POINTS");
    reg_write(ADDR_STATUS, IGNORED);
    reg_expect(ADDR_STATUS, ACTIVE | INGEST, "STATUS[8] cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "STATUS[8] cleared");

    // phases, with the color stream held so the slice stops in prediction
    geom_enable = 1'b1;
    watch_phases();
    reg_expect(ADDR_STATUS, ACTIVE | PREDICTION, "params_old in prediction");

    // new parameters and a pending start during the prediction
    note("params_new written during the prediction of params_old");
    write_parameters(new_entry);
    expect_parameters(new_entry, "params_new written");
    reg_expect(ADDR_STATUS, ACTIVE | PREDICTION | POINTS_WRITTEN, "params_new written");
    armed_count = new_entry + 1;
    colors_due = colors_due + points_of(new_entry);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION, "params_new start pending");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | REJECTED, "start while pending");
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start while pending");
    reg_write(ADDR_STATUS, REJECTED);
    reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION, "STATUS[9] cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "STATUS[9] cleared");

    // the shadow set changes again, the pending set must not
    write_parameters(old_entry);
    expect_parameters(old_entry, "shadow rewritten while pending");
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | POINTS_WRITTEN | REJECTED,
               "start while pending after a POINTS write");
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, "start while pending after a POINTS write");
    reg_write(ADDR_STATUS, REJECTED | IGNORED | ACTIVE | PENDING | POINTS_WRITTEN | PHASE);
    reg_expect(ADDR_STATUS, ACTIVE | PENDING | PREDICTION | POINTS_WRITTEN, "STATUS written while busy");
    reg_expect(ADDR_SLICES, 32'h0, "while busy");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "while busy");

    // release the colors: params_old ends and raises the interrupt
    out_enable = 1'b1;
    wait_done(old_entry + 1);
    expect_irq(1'b1, slice_end_time[old_entry], "end of params_old");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "end of params_old");
    reg_expect(ADDR_SLICES, 32'h1, "end of params_old");
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_STATUS written with 0");
    irq_write(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");

    // params_new ends
    wait_done(new_entry + 1);
    expect_irq(1'b1, slice_end_time[new_entry], "end of params_new");
    reg_expect(ADDR_SLICES, 32'h2, "end of params_new");
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "end of params_new");

    // interrupt enable
    irq_write(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "IRQ_ENABLE cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "IRQ_ENABLE cleared");
    irq_write(ADDR_IRQ_ENABLE, 32'h1, 1'b1, "IRQ_ENABLE set");
    irq_write(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS cleared");
    reg_expect(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared");
  endtask

  // One core reset with a THRESHOLD access in flight, started a given time
  // after the request. An access acknowledged after the core left reset was
  // performed after it. One acknowledged earlier, at the latest within the
  // grace after the core entered reset, was performed before and undone.
  int core_trials_after = 0;
  int core_trials_before = 0;

  task automatic core_reset_trial(input bit write, input real offset, input logic [9:0] value);
    logic [9:0] preset;
    logic [31:0] data;
    logic [31:0] expected;
    bit completed;
    bit after;
    int ignored;

    preset = ~value;
    if (!write)
      reg_write(ADDR_THRESHOLD, preset);
    fork
      cfg_access(write, ADDR_THRESHOLD, value, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        #(offset);
        pulse_core_reset(long_reset_cycles(), -1, ignored);
      end
    join
    after = completed && cfg_ack_time > core_reset_exit_time;
    if (!after && cfg_ack_time > core_reset_entry_time + ACK_GRACE)
      fail("access acknowledged while the core was in reset");
    if (after)
      core_trials_after = core_trials_after + 1;
    else
      core_trials_before = core_trials_before + 1;
    if (write) begin
      expected = after ? value : 32'd1023;
      reg_expect(ADDR_THRESHOLD, expected, $sformatf("write with a core reset %0.1f ns after the request", offset));
    end else begin
      expected = after ? 32'd1023 : preset;
      register_checks = register_checks + 1;
      if (data !== expected)
        fail($sformatf("read with a core reset %0.1f ns after the request: 0x%08h, expected 0x%08h",
                       offset, data, expected));
    end
    note($sformatf("core reset %0.1f ns after a %s request: acknowledged %s it (at %0.1f ns, reset from %0.1f to %0.1f ns)",
                   offset, pick(write, "write", "read"), pick(after, "after", "before"), cfg_ack_time,
                   core_reset_entry_time, core_reset_exit_time));
  endtask

  // One core reset a given time after a REVISION read request. The read
  // returns the revision whether the core performed it before the reset or
  // after it, and a second read follows at once.
  int revision_trials_after = 0;
  int revision_trials_before = 0;

  task automatic revision_core_reset_trial(input real offset);
    logic [31:0] data;
    bit completed;
    bit after;
    int ignored;

    fork
      cfg_access(1'b0, ADDR_REVISION, 32'h0, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        #(offset);
        pulse_core_reset(long_reset_cycles(), -1, ignored);
      end
    join
    after = completed && cfg_ack_time > core_reset_exit_time;
    if (!after && cfg_ack_time > core_reset_entry_time + ACK_GRACE)
      fail("access acknowledged while the core was in reset");
    if (after)
      revision_trials_after = revision_trials_after + 1;
    else
      revision_trials_before = revision_trials_before + 1;
    register_checks = register_checks + 1;
    if (data !== REVISION_VALUE)
      fail($sformatf("REVISION read with a core reset %0.1f ns after the request: 0x%08h, expected 0x%08h",
                     offset, data, REVISION_VALUE));
    reg_expect(ADDR_REVISION, REVISION_VALUE, "read after a core reset across a REVISION read");
  endtask

  // run: core reset alone
  task automatic run_core_reset();
    int entry;
    int restart;
    logic [31:0] data;
    bit completed;
    bit after;

    load_case("reset_small");
    reset_both();

    // a whole slice, leaving the interrupt raised
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    entry = add_entry(0);
    run_sequence(entry, entry);
    expect_irq(1'b1, slice_end_time[entry], "first slice");

    // core reset in ingest, with a STATUS read in flight
    entry = add_entry(0);
    write_parameters(entry);
    start_entry(entry);
    while (!(geom_entry == entry && geom_index >= 100))
      @(negedge clk);
    note("core reset in ingest with a read in flight");
    irq_expected = -1;
    fork
      cfg_access(1'b0, ADDR_STATUS, 32'h0, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        #2.0;
        pulse_core_reset(long_reset_cycles(), 0, restart);
      end
    join
    after = completed && cfg_ack_time > core_reset_exit_time;
    if (!after && cfg_ack_time > core_reset_entry_time + ACK_GRACE)
      fail("access acknowledged while the core was in reset");
    register_checks = register_checks + 1;
    if (data !== (after ? 32'h0 : ACTIVE | INGEST))
      fail($sformatf("STATUS read across a core reset: 0x%08h, acknowledged %s the reset",
                     data, pick(after, "after", "before")));
    expect_irq(1'b0, core_reset_entry_time, "core reset");
    check_defaults("after a core reset in ingest");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a core reset in ingest");

    // the restarted slice
    run_sequence(restart, restart);
    reg_expect(ADDR_SLICES, 32'h1, "slice after the reset in ingest");

    // core reset in prediction, then an access in the first cycle after it
    entry = add_entry(0);
    write_parameters(entry);
    start_entry(entry);
    while (!(out_entry == entry && out_rank >= 100))
      @(negedge clk);
    note("core reset in prediction");
    pulse_core_reset(3, 0, restart);
    reg_write(ADDR_POINTS, 32'd5);
    reg_expect(ADDR_POINTS, 32'd5, "write in the first cycle after a core reset");
    reg_expect(ADDR_STATUS, POINTS_WRITTEN, "after a core reset in prediction");
    reg_expect(ADDR_SLICES, 32'h0, "after a core reset in prediction");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a core reset in prediction");
    run_sequence(restart, restart);

    // core reset in ingest, then a REVISION read in the first cycle after it
    entry = add_entry(0);
    write_parameters(entry);
    start_entry(entry);
    while (!(geom_entry == entry && geom_index >= 150))
      @(negedge clk);
    note("core reset in ingest, then a REVISION read");
    pulse_core_reset(3, 0, restart);
    reg_expect(ADDR_REVISION, REVISION_VALUE, "read in the first cycle after a core reset");
    reg_expect(ADDR_STATUS, 32'h0, "after a core reset before a REVISION read");
    run_sequence(restart, restart);
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the slice that followed a core reset");

    // requests in flight at each phase of the handshake
    note("core resets across register accesses");
    for (int step = 0; step < 16; step++)
      core_reset_trial(1'b1, 3.0 * step, 10'(37 * step + 5));
    for (int step = 0; step < 16; step++)
      core_reset_trial(1'b0, 3.0 * step, 10'(41 * step + 9));
    note($sformatf("%0d accesses acknowledged before a core reset took them, %0d after it",
                   core_trials_before, core_trials_after));
    if (core_trials_after == 0 || core_trials_before == 0)
      fail("the core reset trials did not cover both outcomes");

    // REVISION reads in flight at each phase of the handshake
    note("core resets across REVISION reads");
    for (int step = 0; step < 16; step++)
      revision_core_reset_trial(3.0 * step);
    note($sformatf("%0d REVISION reads acknowledged before a core reset took them, %0d after it",
                   revision_trials_before, revision_trials_after));
    if (revision_trials_after == 0 || revision_trials_before == 0)
      fail("the REVISION core reset trials did not cover both outcomes");

    // a last slice after all resets
    entry = add_entry(0);
    run_sequence(entry, entry);
  endtask

  int cfg_trials_before = 0;
  int cfg_trials_repeated = 0;

  // One register port reset, a number of cfg_clk cycles after a THRESHOLD
  // request. The host then reads LEVELS in the first cycle after the reset
  // and repeats the access if it saw no acknowledge.
  task automatic cfg_reset_trial(input bit write, input int offset, input logic [9:0] value, input logic [3:0] levels);
    logic [9:0] preset;
    logic [31:0] data;
    bit completed;

    preset = ~value;
    reg_write(ADDR_LEVELS, levels);
    reg_write(ADDR_THRESHOLD, preset);
    fork
      cfg_access(write, ADDR_THRESHOLD, value, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        repeat (offset) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    if (completed)
      cfg_trials_before = cfg_trials_before + 1;
    else
      cfg_trials_repeated = cfg_trials_repeated + 1;
    note($sformatf("port reset %0d cycles after a %s request: %s", offset, pick(write, "write", "read"),
                   pick(completed, "acknowledged before it", "repeated after it")));
    reg_expect(ADDR_LEVELS, levels, "read in the first cycle after a port reset");
    if (completed && !write) begin
      register_checks = register_checks + 1;
      if (data !== preset)
        fail($sformatf("read before a port reset: 0x%08h, expected 0x%08h", data, preset));
    end
    if (!completed)
      cfg_access(write, ADDR_THRESHOLD, value, data, completed);
    if (write)
      reg_expect(ADDR_THRESHOLD, value, "write repeated after a port reset");
    else begin
      register_checks = register_checks + 1;
      if (data !== preset)
        fail($sformatf("read repeated after a port reset: 0x%08h, expected 0x%08h", data, preset));
    end
  endtask

  int revision_trials_repeated = 0;

  // One register port reset a number of cfg_clk cycles after a REVISION
  // request. REVISION is read in the first cycle after the reset, and the
  // access is repeated if it saw no acknowledge. A write must leave it as is.
  task automatic revision_cfg_reset_trial(input bit write, input int offset, input logic [31:0] value);
    logic [31:0] data;
    bit completed;

    fork
      cfg_access(write, ADDR_REVISION, value, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        repeat (offset) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    if (!completed)
      revision_trials_repeated = revision_trials_repeated + 1;
    note($sformatf("port reset %0d cycles after a REVISION %s: %s", offset, pick(write, "write", "read"),
                   pick(completed, "acknowledged before it", "repeated after it")));
    reg_expect(ADDR_REVISION, REVISION_VALUE, "read in the first cycle after a port reset");
    if (completed && !write) begin
      register_checks = register_checks + 1;
      if (data !== REVISION_VALUE)
        fail($sformatf("REVISION read before a port reset: 0x%08h, expected 0x%08h", data, REVISION_VALUE));
    end
    if (!completed) begin
      cfg_access(write, ADDR_REVISION, value, data, completed);
      if (write)
        reg_expect(ADDR_REVISION, REVISION_VALUE, "write repeated after a port reset");
      else begin
        register_checks = register_checks + 1;
        if (data !== REVISION_VALUE)
          fail($sformatf("REVISION read repeated after a port reset: 0x%08h, expected 0x%08h",
                         data, REVISION_VALUE));
      end
    end
  endtask

  // run: register port reset alone
  task automatic run_cfg_reset();
    int entry;
    int slices;
    int performed;
    logic [31:0] status;
    logic [31:0] data;
    bit completed;

    load_case("full_region");
    load_case("reset_small");
    reset_both();

    // port resets around reads and writes while a slice streams
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    entry = add_entry(0);
    write_parameters(entry);
    start_entry(entry);
    note("port resets across register accesses during a slice");
    for (int offset = 1; offset <= 10; offset++) begin
      cfg_reset_trial(1'b1, offset, 10'(offset * 97), 4'(offset));
      cfg_reset_trial(1'b0, offset, 10'(offset * 53 + 1), 4'(offset + 5));
    end
    note($sformatf("%0d accesses acknowledged before a port reset, %0d repeated after it",
                   cfg_trials_before, cfg_trials_repeated));
    if (cfg_trials_repeated == 0)
      fail("no port reset caught an access in flight");
    if (done_count != 0)
      fail("slice ended before the port reset trials were done");
    wait_done(entry + 1);

    // the interrupt follows the core through a port reset
    expect_irq(1'b1, slice_end_time[entry], "end of the slice");
    @(negedge cfg_clk);
    pulse_cfg_reset(5);
    repeat (3) @(negedge cfg_clk);
    irq_write(ADDR_IRQ_STATUS, 32'h1, 1'b0, "IRQ_STATUS cleared");
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // port resets around REVISION reads and writes while idle
    note("port resets across REVISION accesses");
    for (int offset = 1; offset <= 10; offset++) begin
      revision_cfg_reset_trial(1'b0, offset, 32'h0);
      revision_cfg_reset_trial(1'b1, offset, ~(32'h1 << offset));
    end
    note($sformatf("%0d REVISION accesses acknowledged before a port reset, %0d repeated after it",
                   20 - revision_trials_repeated, revision_trials_repeated));
    if (revision_trials_repeated == 0)
      fail("no port reset caught a REVISION access in flight");

    // port resets across start writes, each followed by a repeated start
    note("port resets across start writes");
    slices = 1;
    performed = 0;
    for (int offset = 1; offset <= 8; offset++) begin
      entry = add_entry(1);
      write_parameters(entry);
      geom_enable = 1'b0;
      armed_count = entry + 1;
      colors_due = colors_due + points_of(entry);
      fork
        cfg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed);
        begin
          while (cfg_req !== 1'b1)
            @(cfg_req);
          repeat (offset) @(negedge cfg_clk);
          pulse_cfg_reset(3);
        end
      join
      reg_read(ADDR_STATUS, status);
      register_checks = register_checks + 1;
      if (status == (ACTIVE | INGEST))
        performed = performed + 1;
      else if (status != POINTS_WRITTEN || completed)
        fail($sformatf("STATUS 0x%08h after a port reset %0d cycles into a start", status, offset));
      reg_write(ADDR_CONTROL, 32'h1);
      reg_expect(ADDR_STATUS, status == (ACTIVE | INGEST) ? (ACTIVE | INGEST | IGNORED) : (ACTIVE | INGEST),
                 "start repeated after a port reset");
      reg_expect(ADDR_IRQ_STATUS, {30'd0, status == (ACTIVE | INGEST), offset > 1},
                 "start repeated after a port reset");
      reg_write(ADDR_STATUS, IGNORED);
      reg_expect(ADDR_IRQ_STATUS, {31'd0, offset > 1}, "STATUS[8] cleared after a repeated start");
      geom_enable = 1'b1;
      wait_done(entry + 1);
      slices = slices + 1;
      repeat (300) @(negedge clk);
      reg_expect(ADDR_STATUS, 32'h0, "no second slice after a repeated start");
      reg_expect(ADDR_SLICES, slices, "one slice for each start");
      reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "no second slice after a repeated start");
      note($sformatf("port reset %0d cycles into a start: the start was %s before the repeat",
                     offset, pick(status == (ACTIVE | INGEST), "performed", "not performed")));
    end
    note($sformatf("%0d of 8 starts were performed before the port reset", performed));
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the port resets across start writes");
  endtask

  // registers read around each REVISION write
  localparam int READABLE_COUNT = 8;
  localparam int REVISION_PATTERNS = 67;

  logic [31:0] register_snapshot [0:READABLE_COUNT-1];
  int          revision_writes = 0;

  function automatic logic [5:0] readable_address(input int index);
    case (index)
      0:       return ADDR_POINTS;
      1:       return ADDR_LEVELS;
      2:       return ADDR_BASE;
      3:       return ADDR_THRESHOLD;
      4:       return ADDR_STATUS;
      5:       return ADDR_IRQ_STATUS;
      6:       return ADDR_IRQ_ENABLE;
      default: return ADDR_SLICES;
    endcase
  endfunction

  // Data written to REVISION: all ones, zero, the complement of the
  // revision, then a walking one and a walking zero over bits 0 to 31.
  function automatic logic [31:0] revision_pattern(input int index);
    if (index == 0)
      return 32'hFFFF_FFFF;
    if (index == 1)
      return 32'h0;
    if (index == 2)
      return ~REVISION_VALUE;
    if (index < 35)
      return 32'h1 << (index - 3);
    return ~(32'h1 << (index - 35));
  endfunction

  task automatic take_snapshot(input string what);
    for (int index = 0; index < READABLE_COUNT; index++)
      reg_read(readable_address(index), register_snapshot[index]);
    check_status(register_snapshot[4], what);
    note($sformatf("%s: POINTS %0d, LEVELS %0d, BASE %0d, THRESHOLD %0d, STATUS 0x%03h, IRQ_STATUS %0d, IRQ_ENABLE %0d, SLICES %0d",
                   what, register_snapshot[0], register_snapshot[1], register_snapshot[2], register_snapshot[3],
                   register_snapshot[4], register_snapshot[5], register_snapshot[6], register_snapshot[7]));
  endtask

  // Write REVISION once, then read it and every other register back
  task automatic revision_write(input logic [31:0] value, input string what);
    logic [31:0] ignored;
    bit completed;
    string context_text;

    context_text = $sformatf("%s, 0x%08h written to REVISION", what, value);
    cfg_access(1'b1, ADDR_REVISION, value, ignored, completed);
    revision_writes = revision_writes + 1;
    register_checks = register_checks + 1;
    if (!completed)
      fail($sformatf("%s: write not acknowledged", context_text));
    reg_expect(ADDR_REVISION, REVISION_VALUE, context_text);
    for (int index = 0; index < READABLE_COUNT; index++)
      reg_expect(readable_address(index), register_snapshot[index], context_text);
  endtask

  // Write the first three patterns and every stride-th walking pattern.
  // A stride of 1 writes all of them.
  task automatic revision_write_patterns(input int stride, input string what);
    int writes;
    take_snapshot(what);
    writes = 0;
    for (int index = 0; index < REVISION_PATTERNS; index = index < 3 ? index + 1 : index + stride) begin
      revision_write(revision_pattern(index), what);
      writes = writes + 1;
    end
    note($sformatf("%s: %0d REVISION writes, each followed by reads of REVISION and the 8 other registers",
                   what, writes));
  endtask

  // Poll the phases of the running slice until prediction. Each round
  // writes and reads REVISION between two STATUS reads, and counts for a
  // phase when both STATUS reads show that phase.
  task automatic revision_phases();
    logic [31:0] first_status;
    logic [31:0] second_status;
    int rounds [0:3];
    int polls;

    for (int phase = 0; phase < 4; phase++)
      rounds[phase] = 0;
    polls = 0;
    do begin
      reg_read(ADDR_STATUS, first_status);
      misc_random = shuffle(misc_random);
      reg_write(ADDR_REVISION, misc_random);
      reg_expect(ADDR_REVISION, REVISION_VALUE, $sformatf("phase %0d, 0x%08h written to REVISION",
                                                           first_status[5:4], misc_random));
      reg_read(ADDR_STATUS, second_status);
      check_status(first_status, "phase poll");
      check_status(second_status, "phase poll");
      if (first_status[5:4] == 2'd0 || second_status[5:4] == 2'd0)
        fail($sformatf("slice not active in a phase poll: STATUS 0x%08h, then 0x%08h", first_status, second_status));
      else if (second_status[5:4] < first_status[5:4])
        fail($sformatf("phase went back from %0d to %0d across a REVISION read", first_status[5:4], second_status[5:4]));
      if (second_status[5:4] == first_status[5:4])
        rounds[second_status[5:4]] = rounds[second_status[5:4]] + 1;
      polls = polls + 1;
    end while (rounds[3] == 0 && polls < 2000);
    note($sformatf("REVISION read within one phase in %0d polls: ingest %0d, ordering %0d, prediction %0d times",
                   polls, rounds[1], rounds[2], rounds[3]));
    if (rounds[1] == 0 || rounds[2] == 0 || rounds[3] == 0)
      fail("REVISION was not read within each of ingest, ordering and prediction");
  endtask

  // run: REVISION in every state of a slice, and writes to it
  task automatic run_revision();
    int entry;

    load_case("params_old");
    reset_both();
    reg_expect(ADDR_REVISION, REVISION_VALUE, "first access after both resets");

    // idle with the defaults
    note("REVISION writes while idle after reset");
    revision_write_patterns(1, "idle after reset");

    // a slice held in ingest by the geometry stream
    entry = add_entry(0);
    write_parameters(entry);
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    geom_enable = 1'b0;
    out_enable = 1'b0;
    start_entry(entry);
    reg_expect(ADDR_STATUS, ACTIVE | INGEST, "slice held in ingest");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "slice held in ingest");
    note("REVISION writes in ingest");
    revision_write_patterns(8, "ingest");

    // every phase, then held in prediction by the color stream
    note("REVISION across the phases of the slice");
    geom_enable = 1'b1;
    revision_phases();
    reg_expect(ADDR_STATUS, ACTIVE | PREDICTION, "slice held in prediction");
    note("REVISION writes in prediction");
    revision_write_patterns(8, "prediction");

    // release the colors and check the slice end
    out_enable = 1'b1;
    wait_done(entry + 1);
    expect_irq(1'b1, slice_end_time[entry], "end of the slice");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the slice");
    reg_expect(ADDR_SLICES, 32'h1, "after the slice");
    reg_expect(ADDR_IRQ_STATUS, 32'h1, "after the slice");

    // idle with the interrupt raised
    note("REVISION writes while idle after the slice");
    revision_write_patterns(1, "idle after the slice");
    note($sformatf("%0d REVISION writes in all", revision_writes));
  endtask

  // Arm the streams for the entry and write a start that must be accepted,
  // with the STATUS that must follow it
  task automatic start_entry_expect(input int entry, input logic [31:0] expected, input string what);
    armed_count = entry + 1;
    colors_due = colors_due + points_of(entry);
    last_progress_cycle = cycle;
    note($sformatf("start slice %0d (%s)", entry, name_of(entry)));
    reg_write(ADDR_CONTROL, 32'h1);
    reg_expect(ADDR_STATUS, expected, what);
  endtask

  // Wait until the color word of the entry is offered and held
  task automatic wait_color_held(input int entry);
    last_progress_cycle = cycle;
    while (!(out_valid === 1'b1 && out_entry == entry) && cycle - last_progress_cycle <= STALL_LIMIT)
      @(negedge clk);
    if (out_valid !== 1'b1)
      fail($sformatf("slice %0d offered no color word in %0d cycles", entry, STALL_LIMIT));
  endtask

  // One ignored start and one slice end close together. The last color of
  // a one-point slice is held, and released a number of core cycles after
  // the start request rises. Both interrupt bits must end up set, and
  // cfg_irq must rise once and stay high.
  task automatic coincidence_trial(input int step, input int slot, output real end_offset, output real ack_offset);
    int entry;
    int rises;
    int falls;
    real request_time;
    logic [31:0] data;
    bit completed;
    string what;

    what = $sformatf("slice end %0d core cycles after an ignored start request", step);
    entry = add_entry(slot);
    out_enable = 1'b0;
    reg_write(ADDR_POINTS, points_of(entry) - 1);
    start_entry(entry);
    wait_color_held(entry);

    // ignored start, and the color released in the same span
    irq_expected = -1;
    rises = irq_rises;
    falls = irq_falls;
    fork
      cfg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        request_time = $realtime;
        repeat (step) @(posedge clk);
        out_enable = 1'b1;
      end
    join
    wait_done(entry + 1);
    end_offset = slice_end_time[entry] - request_time;
    ack_offset = cfg_ack_time - request_time;

    // one level for both sources
    expect_irq(1'b1, slice_end_time[entry] > cfg_ack_time ? slice_end_time[entry] : cfg_ack_time, what);
    repeat (IRQ_DELAY) @(negedge cfg_clk);
    check_irq_edges(rises, falls, 1, 0, what);
    expect_interrupt_state(BOTH_SOURCES, IGNORED, what);
    reg_expect(ADDR_SLICES, done_count, what);

    // clear the sources one at a time
    irq_keep(ADDR_IRQ_STATUS, SLICE_DONE, 1'b1, {what, ", IRQ_STATUS[0] cleared"});
    reg_expect(ADDR_IRQ_STATUS, START_ERROR, {what, ", IRQ_STATUS[0] cleared"});
    irq_change(ADDR_STATUS, IGNORED, 1'b0, {what, ", STATUS[8] cleared"});
    reg_expect(ADDR_IRQ_STATUS, 32'h0, {what, ", STATUS[8] cleared"});
  endtask

  // run: start-error interrupt, its sources, enables and clears
  task automatic run_start_error();
    int first;
    int second;
    int third;
    int entry;
    int steps;
    real end_offset;
    real ack_offset;
    real first_end_offset;
    real last_ack_offset;

    load_case("reset_small");
    load_case("one_point");
    reset_both();
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after both resets");

    // reserved enable bits
    note("IRQ_ENABLE reserved bits");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    reg_expect(ADDR_IRQ_ENABLE, 32'h3, "all ones written");
    for (int bit_index = 2; bit_index < 32; bit_index++) begin
      reg_write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      reg_expect(ADDR_IRQ_ENABLE, 32'h0, $sformatf("bit %0d written alone", bit_index));
    end

    // A driver of a part without the start-error interrupt that wrote all
    // ones to IRQ_ENABLE, reserved bits included, gets it here. This is the
    // specified compatibility case.
    note("older driver: all ones in IRQ_ENABLE, then a start without POINTS");
    reg_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_interrupt_state(32'h0, 32'h0, "all ones in IRQ_ENABLE");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS, all ones in IRQ_ENABLE");
    expect_interrupt_state(START_ERROR, IGNORED, "start without POINTS, all ones in IRQ_ENABLE");

    // start error alone against each enable
    note("start error alone against each enable bit");
    irq_change(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b0, "start error with the slice-done enable alone");
    irq_keep(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "start error with no enable");
    irq_change(ADDR_IRQ_ENABLE, START_ERROR, 1'b1, "start-error enable set");
    reg_expect(ADDR_IRQ_ENABLE, START_ERROR, "start-error enable set");
    irq_change(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "start-error enable cleared");
    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables with a start error");
    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "both enables with a start error");

    // writes that must not clear the start error
    irq_keep(ADDR_IRQ_STATUS, START_ERROR, 1'b1, "1 written to IRQ_STATUS[1]");
    expect_interrupt_state(START_ERROR, IGNORED, "1 written to IRQ_STATUS[1]");
    irq_keep(ADDR_IRQ_STATUS, 32'hFFFF_FFFF, 1'b1, "all ones written to IRQ_STATUS");
    expect_interrupt_state(START_ERROR, IGNORED, "all ones written to IRQ_STATUS");
    irq_keep(ADDR_STATUS, REJECTED, 1'b1, "STATUS[9] cleared with only STATUS[8] set");
    expect_interrupt_state(START_ERROR, IGNORED, "STATUS[9] cleared with only STATUS[8] set");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared");
    expect_interrupt_state(32'h0, 32'h0, "STATUS[8] cleared");

    // slice done alone against each enable
    note("slice done alone against each enable bit");
    first = add_entry(0);
    run_sequence(first, first);
    expect_irq(1'b1, slice_end_time[first], "slice done with both enables");
    expect_interrupt_state(SLICE_DONE, 32'h0, "slice done with both enables");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a slice");
    irq_change(ADDR_IRQ_ENABLE, START_ERROR, 1'b0, "slice done with the start-error enable alone");
    irq_keep(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "slice done with no enable");
    irq_change(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b1, "slice-done enable set");
    irq_change(ADDR_IRQ_ENABLE, 32'h0, 1'b0, "slice-done enable cleared");
    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables with a slice done");

    // writes that must not clear the slice done
    irq_keep(ADDR_IRQ_STATUS, START_ERROR, 1'b1, "1 written to IRQ_STATUS[1] with a slice done");
    reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "1 written to IRQ_STATUS[1] with a slice done");
    irq_keep(ADDR_STATUS, IGNORED | REJECTED, 1'b1, "STATUS[9:8] cleared with a slice done");
    reg_expect(ADDR_IRQ_STATUS, SLICE_DONE, "STATUS[9:8] cleared with a slice done");
    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared");
    expect_interrupt_state(32'h0, 32'h0, "IRQ_STATUS[0] cleared");

    // rejected start alone, with a slice held in ingest and one pending
    note("rejected start, with one slice held in ingest and one pending");
    second = add_entry(0);
    third = add_entry(1);
    geom_enable = 1'b0;
    write_parameters(second);
    start_entry(second);
    write_parameters(third);
    start_entry_expect(third, ACTIVE | PENDING | INGEST, "second start while the first is active");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED, "start while pending");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "slice held in ingest");
    irq_keep(ADDR_STATUS, IGNORED, 1'b1, "STATUS[8] cleared with only STATUS[9] set");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED,
                           "STATUS[8] cleared with only STATUS[9] set");
    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared");
    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9] cleared");

    // both sources: the held slice ends with a rejected start still set
    note("slice done and a rejected start together");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending, again");
    geom_enable = 1'b1;
    while (geom_entry != third)
      @(negedge clk);
    geom_enable = 1'b0;
    wait_done(second + 1);
    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
    expect_interrupt_state(BOTH_SOURCES, ACTIVE | INGEST | REJECTED, "slice end with STATUS[9] set");
    irq_keep(ADDR_IRQ_STATUS, SLICE_DONE, 1'b1, "IRQ_STATUS[0] cleared with STATUS[9] set");
    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | REJECTED, "IRQ_STATUS[0] cleared with STATUS[9] set");

    // ignored joins rejected, then the clears in either order
    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS while STATUS[9] is set");
    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED | REJECTED, "both start errors");
    irq_keep(ADDR_STATUS, REJECTED, 1'b1, "STATUS[9] cleared with STATUS[8] set");
    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED, "STATUS[9] cleared with STATUS[8] set");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after STATUS[9]");
    expect_interrupt_state(32'h0, ACTIVE | INGEST, "STATUS[8] cleared after STATUS[9]");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS during a slice");
    entry = add_entry(1);
    reg_write(ADDR_POINTS, points_of(entry) - 1);
    start_entry_expect(entry, ACTIVE | PENDING | INGEST | IGNORED, "start accepted with STATUS[8] set");
    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start while pending with STATUS[8] set");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | IGNORED | REJECTED, "both start errors again");
    irq_keep(ADDR_STATUS, IGNORED, 1'b1, "STATUS[8] cleared with STATUS[9] set");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED, "STATUS[8] cleared with STATUS[9] set");
    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared after STATUS[8]");
    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9] cleared after STATUS[8]");

    // both start errors cleared by one write
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start while pending, third time");
    irq_change(ADDR_STATUS, IGNORED | REJECTED, 1'b0, "STATUS[9:8] cleared together");
    expect_interrupt_state(32'h0, ACTIVE | PENDING | INGEST, "STATUS[9:8] cleared together");

    // let both slices end
    irq_expected = -1;
    geom_enable = 1'b1;
    wait_done(entry + 1);
    expect_irq(1'b1, slice_end_time[entry], "end of the queued slices");
    expect_interrupt_state(SLICE_DONE, 32'h0, "end of the queued slices");
    reg_expect(ADDR_SLICES, done_count, "end of the queued slices");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "end of the queued slices");
    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the queued slices");

    // Sweep the slice end across the span in which the core can perform the
    // start, from before the request is sampled to after its acknowledge, one
    // core cycle a step. The core performs it somewhere in that span, so one
    // step puts the start error and the slice end in the same core cycle.
    note("slice end and ignored start swept across one another");
    steps = 0;
    first_end_offset = 0.0;
    last_ack_offset = 0.0;
    end_offset = 0.0;
    ack_offset = 1.0;
    while (end_offset <= ack_offset + period_ns && steps < 80) begin
      coincidence_trial(steps, 1, end_offset, ack_offset);
      note($sformatf("step %0d: slice end %0.1f ns and acknowledge %0.1f ns after the start request",
                     steps, end_offset, ack_offset));
      if (steps == 0)
        first_end_offset = end_offset;
      last_ack_offset = ack_offset;
      steps = steps + 1;
    end
    note($sformatf("%0d steps: slice end from %0.1f ns after the start request to %0.1f ns, acknowledge %0.1f ns after it",
                   steps, first_end_offset, end_offset, last_ack_offset));
    if (first_end_offset + period_ns >= CFG_PERIOD / 2.0 || end_offset <= last_ack_offset)
      fail("the slice ends did not span the start request from its sampling to its acknowledge");
    reg_expect(ADDR_SLICES, done_count, "after the sweep");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the sweep");
  endtask

  // A register port reset this many cfg_clk cycles after a start request
  // falls after the core performed the start and before its acknowledge.
  localparam int LOST_ACK_CYCLES = 2;

  // Write a start whose acknowledge a register port reset takes away. The
  // case is only reached if the port saw no acknowledge.
  task automatic lost_start(input string what);
    logic [31:0] data;
    bit completed;
    note($sformatf("%s: port reset %0d cycles into a start write", what, LOST_ACK_CYCLES));
    fork
      cfg_access(1'b1, ADDR_CONTROL, 32'h1, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        repeat (LOST_ACK_CYCLES) @(negedge cfg_clk);
        pulse_cfg_reset(3);
      end
    join
    if (completed)
      fail($sformatf("%s: start acknowledged before the port reset, so no acknowledge was lost", what));
  endtask

  // Driver check after a start-error interrupt. STATUS[1:0] tells whether a
  // slice runs or waits, and SLICES whether one ended since the start.
  task automatic driver_check(input logic [1:0] expected_state, input int expected_slices, input string what);
    logic [31:0] status;
    logic [31:0] slices;
    reg_read(ADDR_STATUS, status);
    reg_read(ADDR_SLICES, slices);
    register_checks = register_checks + 2;
    note($sformatf("%s: driver reads STATUS[1:0] = %0d%0d and SLICES = %0d", what, status[1], status[0], slices));
    if (status[1:0] !== expected_state || slices !== expected_slices)
      fail($sformatf("%s: STATUS[1:0] %b and SLICES %0d, expected %b and %0d", what, status[1:0], slices,
                     expected_state, expected_slices));
  endtask

  // run: resets with the start-error interrupt raised, and starts repeated
  // after a register port reset
  task automatic run_start_error_reset();
    int first;
    int second;
    int entry;
    int ignored;

    load_case("reset_small");
    load_case("one_point");
    reset_both();
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after both resets");

    // both start errors raised, with one slice held in ingest and one pending
    note("core reset with the start-error interrupt raised");
    reg_write(ADDR_IRQ_ENABLE, BOTH_SOURCES);
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without POINTS");
    first = add_entry(0);
    second = add_entry(0);
    geom_enable = 1'b0;
    write_parameters(first);
    start_entry_expect(first, ACTIVE | INGEST | IGNORED, "start with STATUS[8] set");
    reg_write(ADDR_POINTS, points_of(second) - 1);
    start_entry_expect(second, ACTIVE | PENDING | INGEST | IGNORED, "second start with STATUS[8] set");
    irq_keep(ADDR_CONTROL, 32'h1, 1'b1, "start while pending");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | IGNORED | REJECTED, "both start errors");
    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "both start errors");

    // core reset alone: cfg_irq falls while the core is in reset
    irq_expected = -1;
    fork
      pulse_core_reset(long_reset_cycles(), -1, ignored);
      begin
        while (!core_in_reset)
          @(negedge cfg_clk);
        expect_irq(1'b0, core_reset_entry_time, "core reset with both start errors");
        if (!core_in_reset)
          fail("cfg_irq fell only after the core left reset");
      end
    join
    geom_enable = 1'b1;
    check_defaults("after a core reset with the start-error interrupt raised");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a core reset");

    // start errors after the core reset, with cfg_irq held low throughout
    irq_keep(ADDR_CONTROL, 32'h1, 1'b0, "start without POINTS after a core reset");
    expect_interrupt_state(START_ERROR, IGNORED, "start without POINTS after a core reset");
    reg_expect(ADDR_IRQ_ENABLE, 32'h0, "start without POINTS after a core reset");
    irq_keep(ADDR_IRQ_ENABLE, SLICE_DONE, 1'b0, "slice-done enable alone after a core reset");
    irq_change(ADDR_IRQ_ENABLE, BOTH_SOURCES, 1'b1, "both enables written again after a core reset");

    // register port reset alone, with the interrupt raised and then low
    note("register port reset with the start-error interrupt raised");
    @(negedge cfg_clk);
    pulse_cfg_reset(5);
    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "after a port reset with cfg_irq high");
    expect_interrupt_state(START_ERROR, IGNORED, "after a port reset with cfg_irq high");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after a port reset");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after a port reset");
    @(negedge cfg_clk);
    pulse_cfg_reset(5);
    repeat (IRQ_DELAY + 2) @(negedge cfg_clk);
    reg_expect(ADDR_IRQ_ENABLE, BOTH_SOURCES, "after a port reset with cfg_irq low");
    expect_interrupt_state(32'h0, 32'h0, "after a port reset with cfg_irq low");

    // A start whose acknowledge is lost is repeated, as the interface
    // requires. The core had performed it, so the repeat is ignored and
    // raises the start-error interrupt while the slice runs.
    note("start repeated after a port reset took its acknowledge, idle before it");
    entry = add_entry(0);
    write_parameters(entry);
    geom_enable = 1'b0;
    armed_count = entry + 1;
    colors_due = colors_due + points_of(entry);
    lost_start("idle");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after a port reset");
    expect_interrupt_state(START_ERROR, ACTIVE | INGEST | IGNORED, "start repeated after a port reset");

    // The driver tells a start that was performed from one that was not by
    // STATUS[1:0] and SLICES: a slice active and none ended means it runs.
    driver_check(2'b01, 0, "repeat ignored, slice running");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared while the slice runs");
    geom_enable = 1'b1;
    wait_done(entry + 1);
    expect_irq(1'b1, slice_end_time[entry], "end of the slice started once");
    expect_interrupt_state(SLICE_DONE, 32'h0, "end of the slice started once");
    reg_expect(ADDR_SLICES, 32'd1, "end of the slice started once");
    repeat (300) @(negedge clk);
    expect_interrupt_state(SLICE_DONE, 32'h0, "no second slice after the repeated start");
    reg_expect(ADDR_SLICES, 32'd1, "no second slice after the repeated start");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "after the repeated start");
    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared");

    // the same while a slice runs, so the lost start waits as pending and
    // the repeat is rejected
    note("start repeated after a port reset took its acknowledge, a slice running");
    first = add_entry(0);
    second = add_entry(0);
    geom_enable = 1'b0;
    write_parameters(first);
    start_entry(first);
    reg_write(ADDR_POINTS, points_of(second) - 1);
    armed_count = second + 1;
    colors_due = colors_due + points_of(second);
    lost_start("slice running");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after a port reset, slice running");
    expect_interrupt_state(START_ERROR, ACTIVE | PENDING | INGEST | REJECTED,
                           "start repeated after a port reset, slice running");
    driver_check(2'b11, 1, "repeat rejected, slice pending");
    irq_change(ADDR_STATUS, REJECTED, 1'b0, "STATUS[9] cleared while a slice waits");
    irq_expected = -1;
    geom_enable = 1'b1;
    wait_done(second + 1);
    expect_irq(1'b1, slice_end_time[second], "end of the pending slice");
    repeat (300) @(negedge clk);
    expect_interrupt_state(SLICE_DONE, 32'h0, "no third slice after the repeated start");
    reg_expect(ADDR_SLICES, 32'd3, "no third slice after the repeated start");
    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the pending slice");

    // a short slice that ends before the repeat: SLICES moved on
    note("start repeated after a port reset took its acknowledge, slice ended before the repeat");
    entry = add_entry(1);
    write_parameters(entry);
    armed_count = entry + 1;
    colors_due = colors_due + points_of(entry);
    irq_expected = -1;
    lost_start("short slice");
    wait_done(entry + 1);
    expect_irq(1'b1, slice_end_time[entry], "end of the short slice");
    irq_change(ADDR_IRQ_STATUS, SLICE_DONE, 1'b0, "IRQ_STATUS[0] cleared after the short slice");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start repeated after the short slice ended");
    driver_check(2'b00, 4, "repeat ignored, slice already ended");
    expect_interrupt_state(START_ERROR, IGNORED, "start repeated after the short slice ended");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared after the short slice");

    // A start without a POINTS write and no reset: neither STATUS[1:0] nor
    // SLICES moved, so no slice started and the driver writes POINTS again.
    note("start without a POINTS write, no port reset");
    irq_change(ADDR_CONTROL, 32'h1, 1'b1, "start without a POINTS write");
    driver_check(2'b00, 4, "start ignored, no slice started");
    irq_change(ADDR_STATUS, IGNORED, 1'b0, "STATUS[8] cleared before the start is written again");
    entry = add_entry(1);
    write_parameters(entry);
    irq_expected = -1;
    start_entry(entry);
    wait_done(entry + 1);
    expect_irq(1'b1, slice_end_time[entry], "slice started again");
    expect_interrupt_state(SLICE_DONE, 32'h0, "slice started again");
    reg_expect(ADDR_SLICES, 32'd5, "slice started again");
    reg_expect(ADDR_REVISION, REVISION_VALUE, "at the end");
  endtask

  // Enter test mode with a register request raised, shift, capture and
  // shift again with random scan data, then leave through both resets. The
  // streams restart with the given case during the resets.
  //
  // With expect_shift_edges set, test mode starts while the predictor runs at
  // full rate, in a cycle with no color word waiting. The RTL has no chains,
  // so group 0's shift edges clock the core's own logic and the next color
  // enters the empty output register, while a netlist shifts chain data
  // through that register. Either way out_data must change in the first shift.
  task automatic test_session(input int shift_cycles, input bit expect_shift_edges, input int restart_slot,
                              output int restart_entry);
    logic [63:0] shift_start_data;
    int          shift_changes;

    note($sformatf("test mode: shift %0d, capture 4 and shift 20 test_clk cycles", shift_cycles));
    core_judging = 1'b0;
    cfg_judging = 1'b0;
    irq_expected = -1;
    do
      @(negedge test_clk);
    while (expect_shift_edges && out_valid !== 1'b0);
    test_mode = 1'b1;
    scan_en = 1'b1;
    shift_start_data = out_data;
    shift_changes = 0;
    @(negedge test_clk);
    test_checking = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = ADDR_STATUS;

    // shift, capture, shift
    for (int step = 0; step < shift_cycles + 24; step++) begin
      @(negedge test_clk);
      if (step < shift_cycles && out_data !== shift_start_data)
        shift_changes = shift_changes + 1;
      scan_en = step < shift_cycles || step >= shift_cycles + 4;
      misc_random = shuffle(misc_random);
      scan_in = misc_random[15:0];
    end

    // registers behind out_data clocked in shift
    if (expect_shift_edges) begin
      note($sformatf("out_data differed from its value on entering test mode in %0d of %0d shift cycles",
                     shift_changes, shift_cycles));
      if (shift_changes == 0)
        fail($sformatf("out_data held 0x%016h through %0d shift cycles entered with the predictor busy",
                       shift_start_data, shift_cycles));
    end

    // functional mode through both resets
    test_checking = 1'b0;
    cfg_req = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 16'h0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (4) @(negedge cfg_clk);
    request_abandon();
    restart_entry = add_entry(restart_slot);
    geom_enable = 1'b1;
    res_enable = 1'b1;
    out_enable = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (2) @(posedge cfg_clk);
    irq_expected = 0;
    note($sformatf("functional mode again, %0d edges checked in test mode so far", test_edges));
  endtask

  // Wait until the outputs that test mode must hold low are all high, so
  // that the test mode check cannot pass for want of activity.
  task automatic wait_outputs_high(input logic [4:0] outputs, input string what);
    int cycles;
    cycles = 0;
    while (({geom_ready, res_ready, out_valid, cfg_irq} & outputs[4:1]) !== outputs[4:1] && cycles < 1000) begin
      @(negedge clk);
      cycles = cycles + 1;
    end
    if (cycles >= 1000)
      fail($sformatf("%s: outputs to be held in test mode never all rose", what));
  endtask

  // run: scan shift and capture, then functional mode again
  task automatic run_shift();
    int entry;

    load_case("reset_small");
    reset_both();

    // a slice that leaves the interrupt raised
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    entry = add_entry(0);
    run_sequence(entry, entry);
    expect_irq(1'b1, slice_end_time[entry], "first slice");

    // a slice waiting in ingest for both input streams
    entry = add_entry(0);
    geom_enable = 1'b0;
    res_enable = 1'b0;
    write_parameters(entry);
    start_entry(entry);
    wait_outputs_high(5'b11010, "ingest");
    test_session(50, 1'b0, 0, entry);

    // a finished slice and one stopped in prediction by the color stream
    reg_write(ADDR_IRQ_ENABLE, 32'h1);
    run_sequence(entry, entry);
    expect_irq(1'b1, slice_end_time[entry], "slice after the first test session");
    entry = add_entry(0);
    out_enable = 1'b0;
    write_parameters(entry);
    start_entry(entry);
    wait_outputs_high(5'b00110, "prediction");
    test_session(300, 1'b0, 0, entry);

    // a slice caught in prediction at full rate
    run_sequence(entry, entry);
    entry = add_entry(0);
    write_parameters(entry);
    start_entry(entry);
    while (!(out_entry == entry && out_rank >= 100))
      @(negedge clk);
    test_session(50, 1'b1, 0, entry);
    if (test_edges < 900)
      fail($sformatf("only %0d edges checked in test mode", test_edges));

    // functional mode
    check_defaults("after test mode");
    run_sequence(entry, entry);
  endtask

  // The port registers a request only once the acknowledge level of the
  // access before it has fallen and crossed back, which takes up to two
  // cfg_clk cycles after that access returns. After this many cycles with no
  // request it takes the next one at its first edge.
  localparam int PORT_IDLE_CYCLES = 3;

  // Enter capture from functional mode with a register write raised, so that
  // the capture edges leave it in the port's request flop and held fields as
  // a scanned or power-up state could, then leave test mode with both resets
  // low and the functional clocks still stopped.
  task automatic capture_request(input int captures, input logic [5:0] address, input logic [31:0] data);
    // Let the acknowledge level of the last access fall through the port's
    // synchronizer first, so that the first capture edge takes the request.
    repeat (PORT_IDLE_CYCLES) @(negedge cfg_clk);

    // stop the functional clocks
    irq_expected = -1;
    clocks_stopped = 1'b1;
    do
      @(negedge test_clk);
    while (clk !== 1'b0 || cfg_clk !== 1'b0);

    // capture with the request raised
    test_mode = 1'b1;
    scan_en = 1'b0;
    test_checking = 1'b1;
    cfg_req = 1'b1;
    cfg_write = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    repeat (captures) @(negedge test_clk);

    // leave test mode with both resets low
    test_checking = 1'b0;
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    test_mode = 1'b0;
    cfg_req = 1'b0;
  endtask

  // reset release times of the last sequence
  real port_entry_time = 0.0;
  real core_release_time = 0.0;

  // Wait until both domains have left reset, then hand the streams and the
  // interrupt back to the monitors
  task automatic finish_release();
    repeat (2) @(posedge clk);
    repeat (2) @(posedge cfg_clk);
    @(negedge cfg_clk);
    request_abandon();
    irq_expected = 0;
  endtask

  // Start the functional clocks and release both resets in parallel. The
  // core reset is released core_cycles core cycles after the clocks start,
  // or with after_entry set, core_cycles core cycles after the port entered
  // reset at its second cfg_clk edge with the pin low. The port reset is
  // released after port_cycles cfg_clk cycles.
  task automatic release_resets(input bit after_entry, input int core_cycles, input int port_cycles);
    clocks_stopped = 1'b0;
    fork
      begin
        if (after_entry)
          repeat (2) @(posedge cfg_clk);
        repeat (core_cycles) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        core_release_time = $realtime;
      end
      begin
        repeat (2) @(posedge cfg_clk);
        port_entry_time = $realtime;
        repeat (port_cycles - 2) @(posedge cfg_clk);
        @(negedge cfg_clk);
        cfg_rst_n = 1'b1;
      end
    join
    finish_release();
  endtask

  // Power-up order: both resets held low with the clocks stopped, then the
  // clocks start, the core reset is released core_cycles core cycles after
  // the port entered reset, and the port reset after it, extra_cycles
  // cfg_clk cycles later than its first chance.
  task automatic power_up_release(input int core_cycles, input int extra_cycles);
    #(2.0 * CFG_PERIOD);
    clocks_stopped = 1'b0;
    repeat (2) @(posedge cfg_clk);
    port_entry_time = $realtime;
    repeat (core_cycles) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    core_release_time = $realtime;
    repeat (extra_cycles) @(posedge cfg_clk);
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    finish_release();
  endtask

  // registers that every reset returns to their defaults
  localparam int DEFAULT_COUNT = 7;

  function automatic logic [5:0] default_address(input int index);
    case (index)
      0:       return ADDR_POINTS;
      1:       return ADDR_LEVELS;
      2:       return ADDR_BASE;
      3:       return ADDR_THRESHOLD;
      4:       return ADDR_IRQ_ENABLE;
      5:       return ADDR_STATUS;
      default: return ADDR_SLICES;
    endcase
  endfunction

  function automatic logic [31:0] default_value(input int index);
    case (index)
      0:       return 32'h7FF;
      1:       return 32'hF;
      2:       return 32'hF;
      3:       return 32'h3FF;
      default: return 32'h0;
    endcase
  endfunction

  // Read every register with a default and list those that differ from it
  task automatic read_defaults(output string differences);
    logic [31:0] data;
    differences = "";
    for (int index = 0; index < DEFAULT_COUNT; index++) begin
      reg_read(default_address(index), data);
      register_checks = register_checks + 1;
      if (data !== default_value(index))
        differences = {differences, $sformatf(" %s 0x%08h", register_name(default_address(index)), data)};
    end
  endtask

  // rst_n placements after test mode: released 2 to 7 core cycles after the
  // clocks start, then 0 to 23 core cycles after the port entered reset
  localparam int EARLY_PLACEMENTS = 6;
  localparam int ORDER_PLACEMENTS = 30;
  localparam logic [31:0] HELD_POINTS = 32'h0AB;

  int order_placements = 0;
  int order_clean = 0;
  int power_up_placements = 0;
  int power_up_clean = 0;

  function automatic string count_of(input int count, input string noun);
    return $sformatf("%0d %s%s", count, noun, pick(count == 1, "", "s"));
  endfunction

  function automatic string describe_release(input bit after_entry, input int core_cycles, input int port_cycles);
    return $sformatf("rst_n released %s after %s, cfg_rst_n after %s", count_of(core_cycles, "core cycle"),
                     pick(after_entry, "the port entered reset", "the clocks started"),
                     count_of(port_cycles, "cfg_clk cycle"));
  endfunction

  // One exit from test mode with a write held in the port, then the
  // registers read back
  task automatic order_trial(input int captures, input int placement);
    bit after_entry;
    int core_cycles;
    int port_cycles;
    string what;
    string differences;

    after_entry = placement >= EARLY_PLACEMENTS;
    core_cycles = after_entry ? placement - EARLY_PLACEMENTS : placement + 2;
    port_cycles = 2 + placement % 3;
    what = $sformatf("IRQ_ENABLE write held by %s, %s", count_of(captures, "capture cycle"),
                     describe_release(after_entry, core_cycles, port_cycles));
    capture_request(captures, ADDR_IRQ_ENABLE, 32'h3);
    release_resets(after_entry, core_cycles, port_cycles);
    if (!after_entry && core_release_time >= port_entry_time)
      fail($sformatf("%s: released after the port entered reset", what));
    read_defaults(differences);
    order_placements = order_placements + 1;
    if (differences == "")
      order_clean = order_clean + 1;
    else
      fail($sformatf("%s: not the defaults:%s", what, differences));
    note($sformatf("%s: %s", what, pick(differences == "", "defaults", "differs")));
  endtask

  // One power-up sequence with a write held in the port
  task automatic power_up_trial(input int core_cycles, input int extra_cycles);
    string what;
    string differences;

    what = $sformatf("power-up, rst_n released %s after the port entered reset, cfg_rst_n %s later than it could",
                     count_of(core_cycles, "core cycle"), count_of(extra_cycles, "cfg_clk cycle"));
    capture_request(3, ADDR_IRQ_ENABLE, 32'h3);
    power_up_release(core_cycles, extra_cycles);
    if (core_release_time - port_entry_time >= CFG_PERIOD)
      fail($sformatf("%s: released %0.3f ns after the port entered reset", what, core_release_time - port_entry_time));
    read_defaults(differences);
    power_up_placements = power_up_placements + 1;
    if (differences == "")
      power_up_clean = power_up_clean + 1;
    else
      fail($sformatf("%s: not the defaults:%s", what, differences));
    note($sformatf("%s: %s", what, pick(differences == "", "defaults", "differs")));
  endtask

  // One exit from test mode with a POINTS write held in the port. POINTS
  // must read its default and the next start must be ignored. The streams
  // are armed but stopped, so that a start accepted in error fails here alone.
  int held_points_ignored = 0;

  task automatic held_points_trial(input int placement);
    bit after_entry;
    int core_cycles;
    int port_cycles;
    int entry;
    int ignored;
    logic [31:0] points;
    logic [31:0] status;
    string what;

    after_entry = placement >= EARLY_PLACEMENTS;
    core_cycles = after_entry ? placement - EARLY_PLACEMENTS : placement + 2;
    port_cycles = 2 + placement % 3;
    what = $sformatf("POINTS write held, %s", describe_release(after_entry, core_cycles, port_cycles));
    capture_request(3, ADDR_POINTS, HELD_POINTS);
    release_resets(after_entry, core_cycles, port_cycles);
    reg_read(ADDR_POINTS, points);
    reg_read(ADDR_STATUS, status);
    register_checks = register_checks + 2;
    if (points !== 32'h7FF || status !== 32'h0)
      fail($sformatf("%s: POINTS 0x%08h and STATUS 0x%08h, expected 0x000007ff and 0", what, points, status));

    // start without a POINTS write
    entry = add_entry(0);
    geom_enable = 1'b0;
    res_enable = 1'b0;
    armed_count = entry + 1;
    colors_due = colors_due + points_of(entry);
    reg_write(ADDR_CONTROL, 32'h1);
    reg_read(ADDR_STATUS, status);
    register_checks = register_checks + 1;
    if (status === IGNORED) begin
      held_points_ignored = held_points_ignored + 1;
      request_abandon();
    end else begin
      fail($sformatf("%s: STATUS 0x%08h after a start with no POINTS write, expected 0x%08h", what, status, IGNORED));
      pulse_core_reset(3, -1, ignored);
    end
    reg_write(ADDR_STATUS, IGNORED | REJECTED);
    reg_expect(ADDR_STATUS, 32'h0, {what, ", STATUS[9:8] cleared"});
    note($sformatf("%s: POINTS 0x%03h, start %s", what, points, pick(status === IGNORED, "ignored", "not ignored")));
  endtask

  // run: reset release order after test mode and at power-up, with a write
  // left in the register port
  task automatic run_reset_order();
    int entry;
    int port_window;

    load_case("reset_small");
    reset_both();

    // after test mode, with the write at three stages of its crossing
    note("IRQ_ENABLE write held in the port after test mode");
    for (int captures = 1; captures <= 5; captures += 2)
      for (int placement = 0; placement < ORDER_PLACEMENTS; placement++)
        order_trial(captures, placement);
    note($sformatf("%0d of %0d placements after test mode read every default", order_clean, order_placements));

    // power-up order, core reset released first within a cfg_clk cycle of the port's entry
    note("IRQ_ENABLE write held in the port at power-up");
    port_window = int'($floor(CFG_PERIOD / period_ns));
    for (int extra = 0; extra < 2; extra++)
      for (int core_cycles = 0; core_cycles < port_window; core_cycles++)
        power_up_trial(core_cycles, extra);
    note($sformatf("%0d of %0d placements at power-up read every default", power_up_clean, power_up_placements));

    // a held POINTS write must not count for the next start
    note("POINTS write held in the port after test mode");
    for (int placement = 0; placement < ORDER_PLACEMENTS; placement++)
      held_points_trial(placement);
    note($sformatf("%0d of %0d starts after a held POINTS write were ignored", held_points_ignored,
                   ORDER_PLACEMENTS));

    // a slice after all sequences
    geom_enable = 1'b1;
    res_enable = 1'b1;
    entry = add_entry(0);
    run_sequence(entry, entry);
  endtask

  // POINTS values of the short core reset trials
  localparam logic [31:0] READ_POINTS = 32'h123;
  localparam logic [31:0] WRITE_POINTS = 32'h155;
  localparam logic [31:0] DEFAULT_POINTS = 32'h7FF;

  // The core performs an access at most five core cycles after the port
  // registers the request (two synchronizer stages, a second cycle with the
  // request seen, capture, perform). It enters reset at least a cycle after
  // the pin falls, so a reset falling this late finds the access performed.
  localparam int PERFORM_CYCLES = 5;

  // Sweep of the reset's start from the cfg_clk edge that registers the
  // request to past the port's finishing edge three cycles later
  localparam real SWEEP_STEP = 0.1;
  localparam int SWEEP_STEPS = 320;

  // placement counts by reset length: reads returning 0x123 and 0x7ff,
  // writes leaving 0x7ff and 0x155, accesses performed before the reset
  int reads_written [2:3] = '{default: 0};
  int reads_default [2:3] = '{default: 0};
  int writes_default [2:3] = '{default: 0};
  int writes_kept [2:3] = '{default: 0};
  int short_performed [2:3] = '{default: 0};

  // One POINTS access with a core reset of the given length falling a given
  // time after the cfg_clk edge at which the port registers the request.
  // performed is set where that time shows the access performed before the
  // reset. A missing acknowledge fails in cfg_access.
  task automatic short_reset_access(input bit write, input int cycles, input real offset, output logic [31:0] data,
                                    output bit performed);
    bit completed;

    repeat (PORT_IDLE_CYCLES) @(negedge cfg_clk);
    fork
      cfg_access(write, ADDR_POINTS, WRITE_POINTS, data, completed);
      begin
        while (cfg_req !== 1'b1)
          @(cfg_req);
        @(posedge cfg_clk);
        #(offset);
        rst_n = 1'b0;
        #(cycles * period_ns);
        rst_n = 1'b1;
      end
    join

    // let the core leave reset
    repeat (2) @(posedge clk);
    performed = offset >= PERFORM_CYCLES * period_ns;
  endtask

  // A read and then a write of POINTS across a core reset at one placement.
  // The read returns one whole value, the one read before the reset if it
  // was performed then. The write is checked by a read without a reset: a
  // write performed before the reset is undone by it and must not be
  // performed again after it.
  task automatic short_reset_trial(input int cycles, input real offset);
    logic [31:0] data;
    logic [31:0] write_data;
    logic [31:0] points;
    bit performed;
    string what;

    what = $sformatf("core reset of %0d cycles %0.1f ns after the request edge", cycles, offset);

    // read
    reg_write(ADDR_POINTS, READ_POINTS);
    short_reset_access(1'b0, cycles, offset, data, performed);
    register_checks = register_checks + 1;
    if (data === READ_POINTS)
      reads_written[cycles] = reads_written[cycles] + 1;
    else if (data === DEFAULT_POINTS)
      reads_default[cycles] = reads_default[cycles] + 1;
    if (data !== READ_POINTS && data !== DEFAULT_POINTS)
      fail($sformatf("read with a %s: 0x%08h is not the value of one read", what, data));
    else if (performed && data !== READ_POINTS)
      fail($sformatf("read with a %s: 0x%08h, but it was performed before the reset", what, data));
    if (performed)
      short_performed[cycles] = short_performed[cycles] + 1;

    // write, then a read with no reset
    short_reset_access(1'b1, cycles, offset, write_data, performed);
    reg_read(ADDR_POINTS, points);
    register_checks = register_checks + 1;
    if (points === DEFAULT_POINTS)
      writes_default[cycles] = writes_default[cycles] + 1;
    else if (points === WRITE_POINTS)
      writes_kept[cycles] = writes_kept[cycles] + 1;
    if (points !== DEFAULT_POINTS && points !== WRITE_POINTS)
      fail($sformatf("write with a %s: POINTS reads 0x%08h", what, points));
    else if (performed && points !== DEFAULT_POINTS)
      fail($sformatf("write with a %s: POINTS reads 0x%08h, so the write performed before the reset was performed again",
                     what, points));
    note($sformatf("%s: read 0x%03h, POINTS 0x%03h after the write%s", what, data, points,
                   pick(performed, ", both performed before the reset", "")));
  endtask

  // run: reads and writes across a short core reset
  task automatic run_reset_read();
    int entry;

    load_case("reset_small");
    reset_both();

    for (int cycles = 2; cycles <= 3; cycles++) begin
      note($sformatf("core resets of %0d cycles across POINTS accesses, %0.1f ns steps", cycles, SWEEP_STEP));
      for (int step = 0; step <= SWEEP_STEPS; step++)
        short_reset_trial(cycles, step * SWEEP_STEP);
      note($sformatf("core resets of %0d cycles: %0d placements, %0d with the access performed before the reset",
                     cycles, SWEEP_STEPS + 1, short_performed[cycles]));
      note($sformatf("core resets of %0d cycles: reads returned 0x123 in %0d and 0x7ff in %0d placements",
                     cycles, reads_written[cycles], reads_default[cycles]));
      note($sformatf("core resets of %0d cycles: writes left POINTS 0x7ff in %0d and 0x155 in %0d placements",
                     cycles, writes_default[cycles], writes_kept[cycles]));
      if (reads_written[cycles] == 0 || reads_default[cycles] == 0
          || writes_default[cycles] == 0 || writes_kept[cycles] == 0)
        fail($sformatf("core resets of %0d cycles did not cover an access performed before and one after", cycles));
    end

    // a slice after all resets
    entry = add_entry(0);
    run_sequence(entry, entry);
  endtask

  // main sequence
  initial begin
    // settings
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    geom_random = 32'h1234_5678 ^ (seed * 32'h9E37_79B9);
    res_random = 32'h8765_4321 ^ (seed * 32'h85EB_CA6B);
    out_random = 32'h0F1E_2D3C ^ (seed * 32'hC2B2_AE35);
    misc_random = 32'h5A5A_A5A5 ^ (seed * 32'h27D4_EB2F);
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    note($sformatf("run test=%s seed=%0d, clk period %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES));

    // Sign-off takes twelve runs at most, so core_reset and shift also carry
    // reset_read and reset_order, which stay runnable alone.
    case (test_name)
      "workload":     run_workload();
      "chain":        run_chain();
      "random":       run_random();
      "edge":         run_edge();
      "backpressure": run_backpressure();
      "params":       run_params();
      "core_reset": begin
        run_core_reset();
        run_reset_read();
      end
      "cfg_reset":    run_cfg_reset();
      "shift": begin
        run_shift();
        run_reset_order();
      end
      "revision":     run_revision();
      "start_error":  run_start_error();
      "start_error_reset": run_start_error_reset();
      "reset_order":  run_reset_order();
      "reset_read":   run_reset_read();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    // every slice started must have been compared in full
    if (colors_checked == 0 || colors_checked != colors_due)
      fail($sformatf("%0d colors compared, %0d due", colors_checked, colors_due));
    $display("checked %0d colors of %0d slices, %0d geometry words, %0d residual words, %0d held color words",
             colors_checked, slices_done, geom_words, res_words, hold_checks);
    $display("checked %0d register values in %0d accesses, %0d interrupt samples",
             register_checks, cfg_accesses, irq_checks);
    $display("checked %0d core edges in reset, %0d edges in test mode, %0d cycles in all",
             quiet_edges, test_edges, cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  end

endmodule
