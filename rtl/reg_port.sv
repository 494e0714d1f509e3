// Register port, cfg_clk side

module reg_port (
  input  logic        clk,
  input  logic        rst,
  input  logic        reset_pin_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [5:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_irq,
  output logic        req_level,
  output logic        hold_write,
  output logic [5:0]  hold_addr,
  output logic [31:0] hold_wdata,
  input  logic        ack_level,
  input  logic [31:0] read_data,
  input  logic        irq_level
);

  logic        ack_seen;
  logic        req_q;
  logic        ack_q;
  logic [31:0] rdata_q;
  logic        hold_write_q;
  logic [5:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;

  // Synchronize core levels
  sync_cell u_ack_sync (
    .clk (clk),
    .d   (ack_level),
    .q   (ack_seen)
  );

  sync_cell u_irq_sync (
    .clk (clk),
    .d   (irq_level),
    .q   (cfg_irq)
  );

  // Accept a request and finish it
  // In the acknowledge cycle the host still shows the old request, so a new one is taken only after it.
  logic accept;
  logic finish;

  assign accept = cfg_req & ~req_q & ~ack_seen & ~ack_q & ~rst;
  assign finish = req_q & ack_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_q <= 1'b0;
      ack_q <= 1'b0;
      rdata_q <= 32'd0;
    end
    else begin
      if (accept) begin
        req_q <= 1'b1;
      end
      else if (finish) begin
        req_q <= 1'b0;
      end
      ack_q <= finish;
      if (finish && !hold_write_q) begin
        rdata_q <= read_data;
      end
      else begin
        rdata_q <= 32'd0;
      end
    end
  end

  // Hold the access for the core
  // These flops have no reset and load only while the request level is low, so a port reset never moves them under the core.
  always_ff @(posedge clk) begin
    if (accept) begin
      hold_write_q <= cfg_write;
      hold_addr_q <= cfg_addr;
      hold_wdata_q <= cfg_wdata;
    end
  end

  // The flops still hold an acknowledge in the first cycle of reset, so the outputs are gated by it.
  assign cfg_ack   = ack_q & ~rst;
  assign cfg_rdata = rdata_q & {32{~rst}};

  // Hold the request level low from the reset pin's fall until the port's own reset has cleared req_q.
  // Until then req_q holds its power-up or scanned value, and the core could take it for an access.
  assign req_level  = req_q & ~rst & reset_pin_n;
  assign hold_write = hold_write_q;
  assign hold_addr  = hold_addr_q;
  assign hold_wdata = hold_wdata_q;

endmodule
