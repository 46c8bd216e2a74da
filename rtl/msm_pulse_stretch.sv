// ---------------------------------------------------------------------
// msm_pulse_stretch.sv: event held two clk cycles for axil_clk
// ---------------------------------------------------------------------

module msm_pulse_stretch (
  input  logic clk,
  input  logic rst_n,
  input  logic event_in,
  output logic pulse
);

  logic first_q;
  logic second_q;

  // rst_n is the engine pin, not the pipelined copy, so that an event
  // in the cycle rst_n is sampled low never reaches axil_clk.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_q  <= 1'b0;
      second_q <= 1'b0;
    end else begin
      first_q  <= event_in;
      second_q <= first_q;
    end
  end

  assign pulse = first_q | second_q;

endmodule
