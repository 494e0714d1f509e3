// Four-state reset testbench

module reset_xsim_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD = 1.0;
  localparam real CFG_PERIOD = 10.0;
  localparam real TEST_PERIOD = 5.0;
  localparam real RESET_TIME = 200.0;
  localparam real SETTLE_TIME = 60.0;
  localparam real CHECK_TIME = 400.0;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        test_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        in_reset = 1'b1;
  logic        settled = 1'b0;

  wire         geom_ready;
  wire         res_ready;
  wire         out_valid;
  wire  [63:0] out_data;
  wire         cfg_ack;
  wire  [31:0] cfg_rdata;
  wire         cfg_irq;
  wire  [15:0] scan_out;

  attr_decoder dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .geom_valid (1'b0),
    .geom_ready (geom_ready),
    .geom_data  (64'd0),
    .res_valid  (1'b0),
    .res_ready  (res_ready),
    .res_data   (48'd0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .cfg_clk    (cfg_clk),
    .cfg_rst_n  (cfg_rst_n),
    .cfg_req    (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (6'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .cfg_irq    (cfg_irq),
    .test_clk   (test_clk),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (16'd0),
    .scan_out   (scan_out)
  );

  // Run the three clocks out of phase
  always #(CLK_PERIOD / 2) clk = ~clk;

  initial begin
    #0.3;
    forever #(CFG_PERIOD / 2) cfg_clk = ~cfg_clk;
  end

  initial begin
    #0.7;
    forever #(TEST_PERIOD / 2) test_clk = ~test_clk;
  end

  int unknown_count = 0;
  int busy_count = 0;
  int samples = 0;

  // Sample the control outputs between edges of both clocks
  function automatic void sample(input string clock_name);
    logic [4:0] controls;
    controls = {geom_ready, res_ready, out_valid, cfg_ack, cfg_irq};
    samples++;
    if ($isunknown(controls)) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $display("ERROR %0.1f ns at %s: geom_ready %b res_ready %b out_valid %b cfg_ack %b cfg_irq %b",
                 $realtime, clock_name, geom_ready, res_ready, out_valid, cfg_ack, cfg_irq);
      end
    end
    else if (in_reset && controls[4:1] != 4'b0000) begin
      busy_count++;
      if (busy_count <= 10) begin
        $display("ERROR %0.1f ns in reset at %s: geom_ready %b res_ready %b out_valid %b cfg_ack %b",
                 $realtime, clock_name, geom_ready, res_ready, out_valid, cfg_ack);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (settled) begin
      sample("clk");
    end
  end

  always @(negedge cfg_clk) begin
    if (settled) begin
      sample("cfg_clk");
    end
  end

  // Leave both resets high with +no_reset, to see the check fail
  initial begin
    if ($test$plusargs("no_reset")) begin
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;
      $display("reset_xsim: no reset, as a bad input");
    end
    else begin
      $display("reset_xsim: both resets asserted from an unknown start");
    end
    #(SETTLE_TIME);
    settled = 1'b1;
    $display("reset_xsim: checking the control outputs from %0.1f ns", $realtime);
    #(RESET_TIME - SETTLE_TIME);
    @(posedge cfg_clk);
    #1;
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    in_reset = 1'b0;
    $display("reset_xsim: both resets released at %0.1f ns", $realtime);
    #(CHECK_TIME);
    $display("reset_xsim: %0d samples, %0d unknown, %0d with a control high in reset", samples, unknown_count, busy_count);
    if (unknown_count == 0 && busy_count == 0 && samples > 0) begin
      $display("reset_xsim: PASS");
    end
    else begin
      $error("reset_xsim: FAIL");
    end
    $finish;
  end

endmodule
