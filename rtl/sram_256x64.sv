// 256x64 SRAM wrapper

module sram_256x64 (
  input  logic        clk,
  input  logic        ram_clk,
  input  logic        scan_en,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        ram_ce;
  logic [63:0] ram_rdata;
  logic        read_q;
  logic [63:0] rdata_q;

  // Block accesses in shift
  assign ram_ce = ce & ~scan_en;

  fakeram_256x64 u_ram (
    .rd_out  (ram_rdata),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wdata),
    .clk     (ram_clk),
    .ce_in   (ram_ce)
  );

  // The macro output is valid only in the cycle after a read, so the word is registered and held until the next read.
  always_ff @(posedge clk) begin
    read_q <= ram_ce & ~we;
  end

  always_ff @(posedge clk) begin
    if (read_q) begin
      rdata_q <= ram_rdata;
    end
  end

  assign rdata = rdata_q;

endmodule
