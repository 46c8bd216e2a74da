// ---------------------------------------------------------------------
// msm_edge_detect.sv: rising edge of an axil_clk pulse on clk
// ---------------------------------------------------------------------

module msm_edge_detect (
  input  logic clk,
  input  logic rst_n,
  input  logic level_in,
  output logic rise
);

  logic history_q;

  // History resets to 1, so a pulse that is already high when the clk
  // domain leaves reset is not taken as a new request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history_q <= 1'b1;
      rise      <= 1'b0;
    end else begin
      history_q <= level_in;
      rise      <= level_in & ~history_q;
    end
  end

endmodule
