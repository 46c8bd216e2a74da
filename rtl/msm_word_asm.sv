// ---------------------------------------------------------------------
// msm_word_asm.sv: assembly of lane results into one word
// ---------------------------------------------------------------------

// LANE_MAJOR set: lane l fills positions l*8/LANES up, one a step
// (y pass). LANE_MAJOR clear: step q fills positions q*LANES up,
// one from each lane (z pass).
module msm_word_asm #(
  parameter int  LANES      = 2,
  parameter bit  LANE_MAJOR = 1'b0,
  localparam int SPL        = 8 / LANES,
  localparam int STEPW      = (SPL > 4) ? 3 : 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   load,
  input  logic [STEPW-1:0]       step,
  input  logic [LANES-1:0][23:0] value,
  output logic [7:0][23:0]       word
);

  for (genvar r = 0; r < 8; r++) begin : g_position
    localparam int LANE = LANE_MAJOR ? r / SPL : r % LANES;
    localparam int STEP = LANE_MAJOR ? r % SPL : r / LANES;

    logic        position_clk;
    logic [23:0] value_q;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load && (step == STEPW'(STEP))),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    always_ff @(posedge position_clk) begin
      value_q <= value[LANE];
    end

    assign word[r] = value_q;
  end

endmodule
