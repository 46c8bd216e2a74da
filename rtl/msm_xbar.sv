// ---------------------------------------------------------------------
// msm_xbar.sv: corner-turn crossbar with its spine register
// ---------------------------------------------------------------------

module msm_xbar (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                turn_start,
  input  logic [4:0]          level_nx,
  input  logic [4:0]          level_ny,
  input  logic [4:0]          level_nz,

  input  logic [7:0][95:0]    xbar_from_slice,
  output logic [7:0][95:0]    xbar_to_slice
);

  // Turn length -------------------------------------------------------

  logic [1:0]  words_x;
  logic [1:0]  words_z;
  logic [3:0]  words_q;
  logic [6:0]  rows_low_q;
  logic [6:0]  rows_high_q;
  logic [7:0]  steps_q;
  logic [9:0]  last_age_q;

  assign words_x = 2'((level_nx + 5'd7) >> 3);
  assign words_z = 2'((level_nz + 5'd7) >> 3);

  // The sizes are held for the whole level, so this chain settles long
  // before any turn. The product is split over two stages to keep it
  // inside one clk period.
  always_ff @(posedge clk) begin
    words_q     <= 4'(words_x * words_z);
    rows_low_q  <= 7'(words_q[1:0] * level_ny);
    rows_high_q <= 7'(words_q[3:2] * level_ny);
    steps_q     <= 8'(rows_low_q) + 8'({rows_high_q, 2'b00});
    last_age_q  <= 10'({steps_q, 1'b0}) + 10'd4;
  end

  // Phase and capture window ------------------------------------------

  // turn_start is the command register one stage ahead of the spine
  // stage, so the port registers launch it at age 2 and the slices take
  // it at age 3. Phase 0 of step k is captured at age 6 + 2k and
  // phase 1 at age 7 + 2k.
  logic [9:0]  age_q;
  logic        running_q;
  logic        window_q;
  logic        phase_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_q     <= '0;
      running_q <= 1'b0;
      window_q  <= 1'b0;
      phase_q   <= 1'b0;
    end else if (turn_start) begin
      age_q     <= 10'd1;
      running_q <= 1'b1;
      window_q  <= 1'b0;
      phase_q   <= 1'b0;
    end else if (running_q) begin
      age_q   <= age_q + 10'd1;
      phase_q <= ~phase_q;
      if (age_q == 10'd4) begin
        window_q <= 1'b1;
      end
      if (age_q == last_age_q) begin
        window_q  <= 1'b0;
        running_q <= 1'b0;
      end
    end
  end

  // Spine register ----------------------------------------------------

  logic spine_clk;

  msm_clock_gate u_spine_gate (
    .clk         (clk),
    .enable      (window_q),
    .test_enable (scan_en),
    .gated_clk   (spine_clk)
  );

  // Destination t lane i takes source (t - i - 4p) mod 8, lane i
  always_ff @(posedge spine_clk) begin
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 4; i++) begin
        if (phase_q) begin
          xbar_to_slice[t][24*i +: 24] <= xbar_from_slice[(t - i + 4) % 8][24*i +: 24];
        end else begin
          xbar_to_slice[t][24*i +: 24] <= xbar_from_slice[(t - i + 8) % 8][24*i +: 24];
        end
      end
    end
  end

endmodule
