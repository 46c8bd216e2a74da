// ---------------------------------------------------------------------
// msm_slice_port.sv: top-side port registers of one slice
// ---------------------------------------------------------------------

module msm_slice_port (
  input  logic          clk,
  input  logic          rst_in_n,
  input  logic          scan_en,

  // from the spine
  input  logic [4:0]    cmd_nx,
  input  logic [4:0]    cmd_ny,
  input  logic [4:0]    cmd_nz,
  input  logic [2:0]    cmd_coef_load,
  input  logic [71:0]   cmd_coef,
  input  logic [15:0]   cmd_weight,
  input  logic          cmd_first,
  input  logic          cmd_xy_start,
  input  logic          cmd_turn_start,
  input  logic          chg_hit,
  input  logic [7:0]    chg_addr_in,
  input  logic [191:0]  chg_data_in,
  input  logic          pot_hit,
  input  logic [7:0]    pot_addr_in,

  // to the spine
  output logic          top_ready,
  output logic          top_xy_done,
  output logic          top_z_done,
  output logic          top_pot_valid,
  output logic [191:0]  top_pot_data,

  // to the slice
  output logic          slice_rst_n,
  output logic [4:0]    seq_nx,
  output logic [4:0]    seq_ny,
  output logic [4:0]    seq_nz,
  output logic [2:0]    seq_coef_load,
  output logic [71:0]   seq_coef,
  output logic [15:0]   seq_weight,
  output logic          seq_first,
  output logic          seq_xy_start,
  output logic          seq_turn_start,
  output logic          chg_valid,
  output logic [7:0]    chg_addr,
  output logic [191:0]  chg_data,
  output logic          pot_req,
  output logic [7:0]    pot_addr,

  // from the slice
  input  logic          seq_ready,
  input  logic          seq_xy_done,
  input  logic          seq_z_done,
  input  logic          pot_valid,
  input  logic [191:0]  pot_data
);

  // Reset and control -------------------------------------------------

  always_ff @(posedge clk) begin
    slice_rst_n <= rst_in_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_in_n) begin
      seq_coef_load  <= '0;
      seq_xy_start   <= 1'b0;
      seq_turn_start <= 1'b0;
      chg_valid      <= 1'b0;
      pot_req        <= 1'b0;
      top_ready      <= 1'b0;
      top_xy_done    <= 1'b0;
      top_z_done     <= 1'b0;
      top_pot_valid  <= 1'b0;
    end else begin
      seq_coef_load  <= cmd_coef_load;
      seq_xy_start   <= cmd_xy_start;
      seq_turn_start <= cmd_turn_start;
      chg_valid      <= chg_hit;
      pot_req        <= pot_hit;
      top_ready      <= seq_ready;
      top_xy_done    <= seq_xy_done;
      top_z_done     <= seq_z_done;
      top_pot_valid  <= pot_valid;
    end
  end

  // Command values ----------------------------------------------------

  always_ff @(posedge clk) begin
    seq_nx     <= cmd_nx;
    seq_ny     <= cmd_ny;
    seq_nz     <= cmd_nz;
    seq_coef   <= cmd_coef;
    seq_weight <= cmd_weight;
    seq_first  <= cmd_first;
    chg_addr   <= chg_addr_in;
    pot_addr   <= pot_addr_in;
  end

  // Charge word -------------------------------------------------------

  logic chg_clk;

  msm_clock_gate u_chg_gate (
    .clk         (clk),
    .enable      (chg_hit),
    .test_enable (scan_en),
    .gated_clk   (chg_clk)
  );

  always_ff @(posedge chg_clk) begin
    chg_data <= chg_data_in;
  end

  // Potential word ----------------------------------------------------

  // Loaded only with a word from the slice, which sends pot_valid with
  // it. The gather chain reads the word only while top_pot_valid is set.
  logic pot_clk;

  msm_clock_gate u_pot_gate (
    .clk         (clk),
    .enable      (pot_valid),
    .test_enable (scan_en),
    .gated_clk   (pot_clk)
  );

  always_ff @(posedge pot_clk) begin
    top_pot_data <= pot_data;
  end

endmodule
