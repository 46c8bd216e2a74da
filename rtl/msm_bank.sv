// ---------------------------------------------------------------------
// msm_bank.sv: bank of three 256 x 64 SRAMs, 192-bit words
// ---------------------------------------------------------------------

module msm_bank (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [191:0] wdata,
  output logic [191:0] rdata
);

  for (genvar i = 0; i < 3; i++) begin : g_ram
    msm_sram_256x64 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata[64*i +: 64]),
      .rdata (rdata[64*i +: 64])
    );
  end

endmodule
