// ---------------------------------------------------------------------
// msm_level_store.sv: level configuration latched at START
// ---------------------------------------------------------------------

module msm_level_store (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,
  input  logic                        latch,

  input  logic [4:0]                  load_nx,
  input  logic [4:0]                  load_ny,
  input  logic [4:0]                  load_nz,
  input  logic [2:0]                  reg_terms,
  input  logic [3:0][15:0]            reg_weight,
  input  logic [3:0][2:0][5:0][11:0]  reg_coef,

  output logic [4:0]                  level_nx,
  output logic [4:0]                  level_ny,
  output logic [4:0]                  level_nz,
  output logic [2:0]                  level_terms,
  output logic [3:0][15:0]            level_weight,
  output logic [3:0][2:0][5:0][11:0]  level_coef
);

  logic gated_clk;

  // Clock on START and through reset only
  msm_clock_gate u_gate (
    .clk         (clk),
    .enable      (latch | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      level_nx    <= 5'd24;
      level_ny    <= 5'd24;
      level_nz    <= 5'd24;
      level_terms <= 3'd1;
    end else begin
      level_nx    <= load_nx;
      level_ny    <= load_ny;
      level_nz    <= load_nz;
      level_terms <= reg_terms;
    end
  end

  // The register file is sampled directly: it shares the clock source,
  // and START is taken before any later write can land.
  always_ff @(posedge gated_clk) begin
    level_weight <= reg_weight;
    level_coef   <= reg_coef;
  end

endmodule
