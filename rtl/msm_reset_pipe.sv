// ---------------------------------------------------------------------
// msm_reset_pipe.sv: registered core reset and its spine copies
// ---------------------------------------------------------------------

module msm_reset_pipe (
  input  logic clk,
  input  logic rst_n,
  output logic top_rst_n,
  output logic west_rst_n,
  output logic east_rst_n
);

  always_ff @(posedge clk) begin
    top_rst_n  <= rst_n;
    west_rst_n <= top_rst_n;
    east_rst_n <= top_rst_n;
  end

endmodule
