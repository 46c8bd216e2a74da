// ---------------------------------------------------------------------
// msm_sram_256x64.sv: wrapper of one 256 x 64 single-port SRAM
// ---------------------------------------------------------------------

module msm_sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  // rdata is valid in the cycle after an access with ce high, and is
  // undefined after a cycle with ce low, so callers register it.
  fakeram_256x64 u_ram (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
