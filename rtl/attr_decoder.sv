// Attribute decoder top

module attr_decoder
  import attr_pkg::*;
(
  // core clock and reset
  input  logic        clk,
  input  logic        rst_n,

  // geometry stream
  input  logic        geom_valid,
  output logic        geom_ready,
  input  logic [63:0] geom_data,

  // residual stream
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [47:0] res_data,

  // color stream
  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,

  // register port
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,

  // test
  input  logic        test_clk,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // clocks and resets
  logic [3:0] group_clk;
  logic       core_clk;
  logic       cfg_gclk;
  logic       core_rst;
  logic       cfg_rst;

  clock_ctrl u_clock_ctrl (
    .clk       (clk),
    .cfg_clk   (cfg_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .group_clk (group_clk),
    .cfg_gclk  (cfg_gclk),
    .core_rst  (core_rst),
    .cfg_rst   (cfg_rst)
  );

  // Every core register starts on group 0, and the other groups take their
  // registers by location after placement.
  logic unused_groups;

  assign core_clk = group_clk[0];
  assign unused_groups = group_clk[1];

  // register port
  logic        port_ack;
  logic        port_irq;
  logic        req_level;
  logic        hold_write;
  logic [5:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        ack_level;
  logic [31:0] read_data;
  logic        irq_level;

  reg_port u_reg_port (
    .clk         (cfg_gclk),
    .rst         (cfg_rst),
    .reset_pin_n (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (port_ack),
    .cfg_rdata   (cfg_rdata),
    .cfg_irq     (port_irq),
    .req_level   (req_level),
    .hold_write  (hold_write),
    .hold_addr   (hold_addr),
    .hold_wdata  (hold_wdata),
    .ack_level   (ack_level),
    .read_data   (read_data),
    .irq_level   (irq_level)
  );

  assign cfg_ack = port_ack & !test_mode;
  assign cfg_irq = port_irq & !test_mode;

  // slice control
  logic                  ingest_busy;
  logic                  ordering_busy;
  logic                  slice_done;
  logic                  slice_start;
  logic                  slice_active;
  logic [INDEX_BITS-1:0] active_points_m1;
  logic [LEVEL_BITS-1:0] active_levels_m1;
  logic [3:0]            active_base;
  logic [9:0]            active_threshold;

  reg_file u_reg_file (
    .clk              (core_clk),
    .rst              (core_rst),
    .req_level        (req_level),
    .hold_write       (hold_write),
    .hold_addr        (hold_addr),
    .hold_wdata       (hold_wdata),
    .ack_level        (ack_level),
    .read_data        (read_data),
    .irq_level        (irq_level),
    .ingest_busy      (ingest_busy),
    .ordering_busy    (ordering_busy),
    .slice_done       (slice_done),
    .slice_start      (slice_start),
    .slice_active     (slice_active),
    .active_points_m1 (active_points_m1),
    .active_levels_m1 (active_levels_m1),
    .active_base      (active_base),
    .active_threshold (active_threshold)
  );

  // Each skid closes after its own N words, so the active flag is not needed here.
  logic unused_active;

  assign unused_active = slice_active;

  // geometry stream
  logic        point_valid;
  logic        point_ready;
  logic [47:0] point_data;

  stream_skid #(
    .WIDTH      (48),
    .INPUT_PORT (1'b1)
  ) u_geom_skid (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .slice_start (slice_start),
    .points_m1   (active_points_m1),
    .in_valid    (geom_valid),
    .in_ready    (geom_ready),
    .in_data     (geom_data[47:0]),
    .out_valid   (point_valid),
    .out_ready   (point_ready),
    .out_data    (point_data)
  );

  // residual stream
  logic        residual_valid;
  logic        residual_ready;
  logic [43:0] residual_data;

  stream_skid #(
    .WIDTH      (44),
    .INPUT_PORT (1'b1)
  ) u_res_skid (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .slice_start (slice_start),
    .points_m1   (active_points_m1),
    .in_valid    (res_valid),
    .in_ready    (res_ready),
    .in_data     (res_data[43:0]),
    .out_valid   (residual_valid),
    .out_ready   (residual_ready),
    .out_data    (residual_data)
  );

  // The reserved input bits are never stored.
  logic unused_reserved;

  assign unused_reserved = ^{geom_data[63:48], res_data[47:44]};

  // LoD builder
  logic [3:0]   build_pos_ce;
  logic [3:0]   build_pos_we;
  logic [31:0]  build_pos_addr;
  logic [511:0] build_pos_wdata;
  logic [1:0]   build_node_ce;
  logic [1:0]   build_node_we;
  logic [15:0]  build_node_addr;
  logic [127:0] build_node_wdata;
  logic         build_order_ce;
  logic         build_order_we;
  logic [7:0]   build_order_addr;
  logic [127:0] build_order_wdata;
  logic [511:0] pos_rdata;
  logic [127:0] node_rdata;
  logic [127:0] order_rdata;
  logic         order_done;
  logic [175:0] level_base;

  lod_builder u_lod_builder (
    .clk              (core_clk),
    .rst              (core_rst),
    .slice_start      (slice_start),
    .active_points_m1 (active_points_m1),
    .active_levels_m1 (active_levels_m1),
    .active_base      (active_base),
    .geom_valid       (point_valid),
    .geom_ready       (point_ready),
    .geom_data        (point_data),
    .pos_ce           (build_pos_ce),
    .pos_we           (build_pos_we),
    .pos_addr         (build_pos_addr),
    .pos_wdata        (build_pos_wdata),
    .pos_rdata        (pos_rdata),
    .node_ce          (build_node_ce),
    .node_we          (build_node_we),
    .node_addr        (build_node_addr),
    .node_wdata       (build_node_wdata),
    .order_ce         (build_order_ce),
    .order_we         (build_order_we),
    .order_addr       (build_order_addr),
    .order_wdata      (build_order_wdata),
    .ingest_busy      (ingest_busy),
    .ordering_busy    (ordering_busy),
    .order_done       (order_done),
    .level_base       (level_base)
  );

  // neighbor search
  logic [3:0]            search_pos_ce;
  logic [31:0]           search_pos_addr;
  logic [1:0]            search_node_ce;
  logic [15:0]           search_node_addr;
  logic                  search_order_ce;
  logic [7:0]            search_order_addr;
  logic                  rec_valid;
  logic                  rec_ready;
  logic [INDEX_BITS-1:0] rec_rank;
  logic [INDEX_BITS-1:0] rec_index;
  logic [LEVEL_BITS-1:0] rec_level;
  logic                  rec_last;
  logic [1:0]            rec_count;
  logic [INDEX_BITS-1:0] rec_nrank0;
  logic [INDEX_BITS-1:0] rec_nrank1;
  logic [INDEX_BITS-1:0] rec_nrank2;
  logic [WEIGHT_BITS-1:0] rec_weight0;
  logic [WEIGHT_BITS-1:0] rec_weight1;
  logic [WEIGHT_BITS-1:0] rec_weight2;

  neighbor_search u_search (
    .clk              (core_clk),
    .rst              (core_rst),
    .slice_start      (slice_start),
    .order_done       (order_done),
    .active_points_m1 (active_points_m1),
    .level_base       (level_base),
    .pos_ce           (search_pos_ce),
    .pos_addr         (search_pos_addr),
    .pos_rdata        (pos_rdata),
    .node_ce          (search_node_ce),
    .node_addr        (search_node_addr),
    .node_rdata       (node_rdata),
    .order_ce         (search_order_ce),
    .order_addr       (search_order_addr),
    .order_rdata      (order_rdata),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_rank         (rec_rank),
    .rec_index        (rec_index),
    .rec_level        (rec_level),
    .rec_last         (rec_last),
    .rec_count        (rec_count),
    .rec_nrank0       (rec_nrank0),
    .rec_nrank1       (rec_nrank1),
    .rec_nrank2       (rec_nrank2),
    .rec_weight0      (rec_weight0),
    .rec_weight1      (rec_weight1),
    .rec_weight2      (rec_weight2)
  );

  // hand the point memories to the search once ordering is done
  logic search_owns_q;

  always_ff @(posedge core_clk) begin
    if (core_rst | slice_start) begin
      search_owns_q <= 1'b0;
    end else if (order_done) begin
      search_owns_q <= 1'b1;
    end
  end

  logic [3:0]   pos_ce;
  logic [3:0]   pos_we;
  logic [31:0]  pos_addr;
  logic [1:0]   node_ce;
  logic [1:0]   node_we;
  logic [15:0]  node_addr;
  logic         order_ce;
  logic         order_we;
  logic [7:0]   order_addr;

  assign pos_ce = search_owns_q ? search_pos_ce : build_pos_ce;
  assign pos_we = search_owns_q ? 4'd0 : build_pos_we;
  assign pos_addr = search_owns_q ? search_pos_addr : build_pos_addr;
  assign node_ce = search_owns_q ? search_node_ce : build_node_ce;
  assign node_we = search_owns_q ? 2'd0 : build_node_we;
  assign node_addr = search_owns_q ? search_node_addr : build_node_addr;
  assign order_ce = search_owns_q ? search_order_ce : build_order_ce;
  assign order_we = search_owns_q ? 1'b0 : build_order_we;
  assign order_addr = search_owns_q ? search_order_addr : build_order_addr;

  // predictor and color store
  logic        fetch_load;
  logic [10:0] fetch_rank;
  logic [1:0]  fetch_count;
  logic [10:0] fetch_nrank0;
  logic [10:0] fetch_nrank1;
  logic [10:0] fetch_nrank2;
  logic        fetch_ready;
  logic        loop_start;
  logic [1:0]  neighbor_count;
  logic [29:0] neighbor_color0;
  logic [29:0] neighbor_color1;
  logic [29:0] neighbor_color2;
  logic        color_valid;
  logic [29:0] color_data;
  logic [10:0] color_rank;
  logic [29:0] last_color;
  logic        pred_valid;
  logic        pred_ready;
  logic [63:0] pred_data;
  logic [3:0]  color_ce;
  logic [3:0]  color_we;
  logic [31:0] color_addr;
  logic [255:0] color_wdata;
  logic [255:0] color_rdata;

  predictor u_predictor (
    .clk              (core_clk),
    .rst              (core_rst),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_rank         (rec_rank),
    .rec_index        (rec_index),
    .rec_level        (rec_level),
    .rec_last         (rec_last),
    .rec_count        (rec_count),
    .rec_nrank0       (rec_nrank0),
    .rec_nrank1       (rec_nrank1),
    .rec_nrank2       (rec_nrank2),
    .rec_weight0      (rec_weight0),
    .rec_weight1      (rec_weight1),
    .rec_weight2      (rec_weight2),
    .res_valid        (residual_valid),
    .res_ready        (residual_ready),
    .res_data         ({4'd0, residual_data}),
    .active_threshold (active_threshold),
    .fetch_load       (fetch_load),
    .fetch_rank       (fetch_rank),
    .fetch_count      (fetch_count),
    .fetch_nrank0     (fetch_nrank0),
    .fetch_nrank1     (fetch_nrank1),
    .fetch_nrank2     (fetch_nrank2),
    .fetch_ready      (fetch_ready),
    .loop_start       (loop_start),
    .neighbor_count   (neighbor_count),
    .neighbor_color0  (neighbor_color0),
    .neighbor_color1  (neighbor_color1),
    .neighbor_color2  (neighbor_color2),
    .color_valid      (color_valid),
    .color_data       (color_data),
    .color_rank       (color_rank),
    .last_color       (last_color),
    .pred_valid       (pred_valid),
    .pred_ready       (pred_ready),
    .pred_data        (pred_data)
  );

  color_store u_color_store (
    .clk             (core_clk),
    .rst             (core_rst),
    .fetch_load      (fetch_load),
    .fetch_rank      (fetch_rank),
    .fetch_count     (fetch_count),
    .fetch_nrank0    (fetch_nrank0),
    .fetch_nrank1    (fetch_nrank1),
    .fetch_nrank2    (fetch_nrank2),
    .fetch_ready     (fetch_ready),
    .loop_start      (loop_start),
    .neighbor_count  (neighbor_count),
    .neighbor_color0 (neighbor_color0),
    .neighbor_color1 (neighbor_color1),
    .neighbor_color2 (neighbor_color2),
    .color_valid     (color_valid),
    .color_data      (color_data),
    .color_rank      (color_rank),
    .last_color      (last_color),
    .color_ce        (color_ce),
    .color_we        (color_we),
    .color_addr      (color_addr),
    .color_wdata     (color_wdata),
    .color_rdata     (color_rdata)
  );

  // color stream
  logic [45:0] out_word;

  stream_skid #(
    .WIDTH      (46),
    .INPUT_PORT (1'b0)
  ) u_out_skid (
    .clk         (core_clk),
    .rst         (core_rst),
    .test_mode   (test_mode),
    .slice_start (1'b0),
    .points_m1   (11'd0),
    .in_valid    (pred_valid),
    .in_ready    (pred_ready),
    .in_data     ({pred_data[63], pred_data[44:0]}),
    .out_valid   (out_valid),
    .out_ready   (out_ready),
    .out_data    (out_word)
  );

  assign out_data = {out_word[45], 18'd0, out_word[44:0]};

  // The reserved color word bits are zero and are not carried through the skid.
  logic unused_color;

  assign unused_color = ^pred_data[62:45];

  // The slice ends as its last word is taken, with out_ready only enabling the pulse.
  assign slice_done = out_valid & out_ready & out_word[45];

  // memories
  // Each memory is clocked from the group clock of the quadrant in which the
  // floorplan places it, so that its clock pin keeps the same gate from
  // synthesis to layout. P3 and the lower color banks are south-east (group 2),
  // the upper color banks north-east (group 3), and the rest south-west.
  for (genvar b = 0; b < 4; b++) begin : u_pos_bank
    sram_256x128 u_sram (
      .clk     (core_clk),
      .ram_clk (group_clk[b == 3 ? 2 : 0]),
      .scan_en (scan_en),
      .ce      (pos_ce[b]),
      .we      (pos_we[b]),
      .addr    (pos_addr[8*b+:8]),
      .wdata   (build_pos_wdata[128*b+:128]),
      .rdata   (pos_rdata[128*b+:128])
    );
  end

  sram_256x128 u_order_bank (
    .clk     (core_clk),
    .ram_clk (group_clk[0]),
    .scan_en (scan_en),
    .ce      (order_ce),
    .we      (order_we),
    .addr    (order_addr),
    .wdata   (build_order_wdata),
    .rdata   (order_rdata)
  );

  for (genvar b = 0; b < 4; b++) begin : u_color_bank
    sram_256x64 u_sram (
      .clk     (core_clk),
      .ram_clk (group_clk[b < 2 ? 3 : 2]),
      .scan_en (scan_en),
      .ce      (color_ce[b]),
      .we      (color_we[b]),
      .addr    (color_addr[8*b+:8]),
      .wdata   (color_wdata[64*b+:64]),
      .rdata   (color_rdata[64*b+:64])
    );
  end

  for (genvar b = 0; b < 2; b++) begin : u_node_bank
    sram_256x64 u_sram (
      .clk     (core_clk),
      .ram_clk (group_clk[0]),
      .scan_en (scan_en),
      .ce      (node_ce[b]),
      .we      (node_we[b]),
      .addr    (node_addr[8*b+:8]),
      .wdata   (build_node_wdata[64*b+:64]),
      .rdata   (node_rdata[64*b+:64])
    );
  end

  // Scan chains are stitched after placement, so the RTL leaves the outputs low.
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out = '0;

endmodule
