// ---------------------------------------------------------------------
// msm_turn_port.sv: corner-turn port and WK1 write word
// ---------------------------------------------------------------------

// The WK1 write word doubles as the destination port register of the
// turn, so the turned word reaches the SRAM straight from registers.
// In the x pass it assembles results rotated by slice_id, which puts
// the y pass output in link order.
module msm_turn_port #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [2:0]             slice_id,

  // Source
  input  logic                   send_word,
  input  logic                   send_own,
  input  logic                   send_high,
  input  logic [191:0]           wk2_rdata,
  output logic [95:0]            xbar_out,

  // Destination
  input  logic [95:0]            xbar_in,
  input  logic                   turn_mode,
  input  logic                   take_phase0,
  input  logic                   take_phase1,

  // x pass results
  input  logic                   x_load,
  input  logic [STEPW-1:0]       x_step,
  input  logic [LANES-1:0][23:0] x_value,
  output logic [7:0][23:0]       wk1_wdata
);

  // ---------------------------------------------------------------
  // Source: phase 0, then phase 1 from the hold register
  // ---------------------------------------------------------------

  logic [95:0] hold;
  logic        hold_clk;

  msm_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (send_word),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= wk2_rdata[191:96] & {96{send_own}};
  end

  always_ff @(posedge clk) begin
    if (send_word && send_own) begin
      xbar_out <= wk2_rdata[95:0];
    end else if (send_high) begin
      xbar_out <= hold;
    end else begin
      xbar_out <= 96'd0;
    end
  end

  // ---------------------------------------------------------------
  // WK1 write word
  // ---------------------------------------------------------------

  for (genvar r = 0; r < 8; r++) begin : g_position
    logic        position_clk;
    logic [23:0] value_q;
    logic        take;
    logic       x_take;
    logic [2:0] x_position;
    logic       x_lane;

    // Natural position of the x result stored at r
    assign x_position = 3'(r) + slice_id;
    assign x_take     = x_load && (x_step == x_position[2:3-STEPW]);
    assign x_lane     = (LANES > 1) && x_position[0];

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (take),
      .test_enable (scan_en),
      .gated_clk   (position_clk)
    );

    assign wk1_wdata[r] = value_q;

    if (r >= 4) begin : g_high
      assign take = turn_mode ? (take_phase0 || take_phase1) : x_take;

      always_ff @(posedge position_clk) begin
        if (turn_mode) begin
          value_q <= xbar_in[24*(r-4) +: 24];
        end else begin
          value_q <= x_value[x_lane];
        end
      end
    end else begin : g_low
      assign take = turn_mode ? take_phase1 : x_take;

      always_ff @(posedge position_clk) begin
        if (turn_mode) begin
          value_q <= wk1_wdata[r+4];
        end else begin
          value_q <= x_value[x_lane];
        end
      end
    end
  end

endmodule
