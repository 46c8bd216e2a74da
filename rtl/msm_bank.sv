// ---------------------------------------------------------------------
// msm_bank.sv: bank of three 256 x 64 SRAMs, 192-bit words
// ---------------------------------------------------------------------

module msm_bank (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  // Each SRAM is clocked only in the cycles it is accessed, since its
  // clock pin draws the same power whether or not ce is set. ce stays
  // on the SRAM, so a gate held open in shift changes no content.
  for (genvar i = 0; i < 3; i++) begin : g_ram
    logic ram_clk;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (ce),
      .test_enable (scan_en),
      .gated_clk   (ram_clk)
    );

    msm_sram_256x64 u_ram (
      .clk   (ram_clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata[64*i +: 64]),
      .rdata (rdata[64*i +: 64])
    );
  end

endmodule
