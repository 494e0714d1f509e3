// Clock and reset control

module clock_ctrl (
  input  logic       clk,
  input  logic       cfg_clk,
  input  logic       test_clk,
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic       rst_n,
  input  logic       cfg_rst_n,
  output logic [3:0] group_clk,
  output logic       cfg_gclk,
  output logic       core_rst,
  output logic       cfg_rst
);

  logic       core_root;
  logic       cfg_root;
  logic [1:0] phase_q;
  logic [3:0] phase_hot;
  logic [3:0] group_enable;
  logic       core_run;
  logic       cfg_run;

  // Root muxes
  clock_mux u_core_mux (
    .clk0    (clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (core_root)
  );

  clock_mux u_cfg_mux (
    .clk0    (cfg_clk),
    .clk1    (test_clk),
    .select  (test_mode),
    .clk_out (cfg_root)
  );

  // Shift phase counter
  // It runs on the ungated root, which is test_clk in test mode, and is not scanned. Clearing it outside shift
  // gives it a known start, and the root keeps it clocked and timed in functional mode too.
  always_ff @(posedge core_root) begin
    if (!scan_en) begin
      phase_q <= 2'd0;
    end
    else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  assign phase_hot = 4'b0001 << phase_q;

  // Group gates, one group open per edge in shift
  assign group_enable = {4{~scan_en}} | phase_hot;

  for (genvar group = 0; group < 4; group++) begin : u_group_gate
    clock_gate u_gate (
      .clk         (core_root),
      .enable      (group_enable[group]),
      .test_enable (1'b0),
      .gclk        (group_clk[group])
    );
  end

  // Register port gate, shifting with group 0
  clock_gate u_cfg_gate (
    .clk         (cfg_root),
    .enable      (group_enable[0]),
    .test_enable (1'b0),
    .gclk        (cfg_gclk)
  );

  // Reset synchronizers
  sync_cell u_core_rst_sync (
    .clk (group_clk[0]),
    .d   (rst_n),
    .q   (core_run)
  );

  sync_cell u_cfg_rst_sync (
    .clk (cfg_gclk),
    .d   (cfg_rst_n),
    .q   (cfg_run)
  );

  assign core_rst = ~core_run;
  assign cfg_rst  = ~cfg_run;

endmodule
