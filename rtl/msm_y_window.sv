// ---------------------------------------------------------------------
// msm_y_window.sv: 11-word window sliding down a y strip
// ---------------------------------------------------------------------

module msm_y_window #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          shift,
  input  logic [191:0]                  word_in,
  input  logic [STEPW-1:0]              step,
  output logic [LANES-1:0][10:0][23:0]  tap
);

  // Word 0 is row y - 5 of the output row y, word 10 is row y + 5
  logic [10:0][7:0][23:0] window;
  logic                   shift_clk;

  msm_clock_gate u_gate (
    .clk         (clk),
    .enable      (shift),
    .test_enable (scan_en),
    .gated_clk   (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    window <= {word_in, window[10:1]};
  end

  // Lane l takes the columns l * SPL up, one a step
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    for (genvar k = 0; k < 11; k++) begin : g_tap
      logic [SPL-1:0][23:0] choice;

      assign choice       = window[k][l*SPL +: SPL];
      assign tap[l][k]    = choice[step];
    end
  end

endmodule
