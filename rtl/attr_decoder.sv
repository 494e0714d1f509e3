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

endmodule
