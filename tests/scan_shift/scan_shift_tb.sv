// Scan shift testbench

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int GROUPS = 4;
  localparam int MAX_REPORTS = 20;

  // flop outputs, group clocks and the phase counter access
  `include "scan_probes.svh"

  logic        test_clk = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;
  wire         cfg_ack;
  wire         cfg_irq;
  wire         geom_ready;
  wire         res_ready;
  wire         out_valid;
  wire  [31:0] cfg_rdata;
  wire  [63:0] out_data;

  attr_decoder dut (
    .clk        (1'b0),
    .rst_n      (1'b1),
    .cfg_clk    (1'b0),
    .cfg_rst_n  (1'b1),
    .test_clk   (test_clk),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .geom_valid (1'b0),
    .geom_data  (64'd0),
    .geom_ready (geom_ready),
    .res_valid  (1'b0),
    .res_data   (48'd0),
    .res_ready  (res_ready),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_ready  (1'b0),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq)
  );

  // chain order, as indices into flop_qn
  int length [CHAINS];
  int order [CHAINS][$];
  int longest;

  // expected QN of every chain position, and which positions are known
  logic [FLOPS-1:0] model [CHAINS];
  logic [FLOPS-1:0] known [CHAINS];

  // bits into and out of each chain, one a shift of its group
  logic in_bits [CHAINS][$];
  logic out_bits [CHAINS][$];

  int errors = 0;
  int clock_errors = 0;
  int content_errors = 0;
  int output_errors = 0;
  logic [31:0] random_state;

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  function automatic void report(input string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("scan: error %s", text);
    end
  endfunction

  // Read each chain as its length and then its flops' indices
  function automatic void read_order(input string path);
    int file;
    int value;
    file = $fopen(path, "r");
    if (file == 0) begin
      report($sformatf("cannot open %s", path));
      return;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d", length[chain]) != 1 || length[chain] < 2 || length[chain] > FLOPS) begin
        report($sformatf("no length for chain %0d in %s", chain, path));
        return;
      end
      for (int position = 0; position < length[chain]; position++) begin
        if ($fscanf(file, "%d", value) != 1 || value < 0 || value >= FLOPS) begin
          report($sformatf("bad flop index for chain %0d in %s", chain, path));
          return;
        end
        order[chain].push_back(value);
      end
    end
    $fclose(file);
  endfunction

  // Find the delay at which a chain's input reappears at its output
  function automatic int measured_length(input int chain);
    int count;
    count = in_bits[chain].size();
    for (int delay = 1; delay <= count / 2; delay++) begin
      logic match;
      match = 1'b1;
      for (int index = delay - 1; index < count; index++) begin
        if (out_bits[chain][index] != (in_bits[chain][index - delay + 1] ^ delay[0])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return 0;
  endfunction

  initial begin
    string order_path;
    int start;
    int seed;
    int group;
    int edges;
    int measured;
    int position;

    if (!$value$plusargs("start=%d", start) || !$value$plusargs("order=%s", order_path)) begin
      $display("scan: error +start and +order must be given");
      $display("scan: result FAIL");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'h9e37_79b9 ^ seed;
    read_order(order_path);
    if (errors != 0) begin
      $display("scan: result FAIL");
      $finish;
    end

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      model[chain] = '0;
      known[chain] = '0;
      longest = length[chain] > longest ? length[chain] : longest;
    end
    edges = GROUPS * (2 * longest + 16);

    // Load the counter with the start state
    set_phase(start[1:0]);
    #2;
    $display("scan: start %0d, %0d edges, %0d flops", start, edges, FLOPS);

    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      group = (start + edge_index) % GROUPS;
      random_state = next_random(random_state);
      scan_in = random_state[15:0];
      #3;

      // Check that the rising edge reaches exactly its group
      test_clk = 1'b1;
      #1;
      for (int index = 0; index < GROUPS; index++) begin
        if (group_clock[index] !== (index == group)) begin
          clock_errors++;
          report($sformatf("edge %0d: group %0d clock is %b, group %0d expected alone", edge_index, index, group_clock[index], group));
        end
      end
      if (cfg_clock !== (group == 0)) begin
        clock_errors++;
        report($sformatf("edge %0d: register port clock is %b with group %0d", edge_index, cfg_clock, group));
      end

      // Shift the model of the group's chains, each flop inverting
      for (int chain = GROUPS * group; chain < GROUPS * group + GROUPS; chain++) begin
        model[chain] = ~{model[chain][FLOPS-2:0], scan_in[chain]};
        known[chain] = {known[chain][FLOPS-2:0], 1'b1};
        in_bits[chain].push_back(scan_in[chain]);
        out_bits[chain].push_back(scan_out[chain]);
      end

      // Compare every known flop and output with the model
      for (int chain = 0; chain < CHAINS; chain++) begin
        position = -1;
        for (int index = 0; index < length[chain]; index++) begin
          if (known[chain][index] && flop_qn[order[chain][index]] !== model[chain][index]) begin
            position = index;
            break;
          end
        end
        if (position >= 0) begin
          content_errors++;
          report($sformatf("edge %0d: chain %0d flop %0d is %b, %b expected", edge_index, chain, position, flop_qn[order[chain][position]], model[chain][position]));
        end
        if (known[chain][length[chain] - 1] && scan_out[chain] !== model[chain][length[chain] - 1]) begin
          output_errors++;
          report($sformatf("edge %0d: scan_out[%0d] is %b, %b expected", edge_index, chain, scan_out[chain], model[chain][length[chain] - 1]));
        end
      end

      #1;
      test_clk = 1'b0;
      if ((edge_index + 1) % 1000 == 0) begin
        $display("scan: progress %0d of %0d edges", edge_index + 1, edges);
      end
    end

    // Measure each chain from its ports
    for (int chain = 0; chain < CHAINS; chain++) begin
      measured = measured_length(chain);
      $display("scan: chain %0d group %0d length %0d measured %0d", chain, chain / GROUPS, length[chain], measured);
      if (measured != length[chain]) begin
        report($sformatf("chain %0d: %0d flops between its ports, %0d defined", chain, measured, length[chain]));
      end
    end

    $display("scan: edges %0d clock errors %0d content errors %0d output errors %0d", edges, clock_errors, content_errors, output_errors);
    $display("scan: result %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
