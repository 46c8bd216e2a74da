// ---------------------------------------------------------------------
// msm_weight_acc.sv: term weight and potential accumulation
// ---------------------------------------------------------------------

module msm_weight_acc #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic [3:0]             stage_load,
  input  logic [LANES-1:0][23:0] result,
  input  logic [7:0][2:0]        digit,
  input  logic                   asm_load,
  input  logic [STEPW-1:0]       asm_step,
  input  logic                   sum_load,
  input  logic                   first,
  input  logic [7:0][23:0]       pot_old,
  output logic [7:0][23:0]       pot_new
);

  // Bits 39:24 of minus the sum of 2^(24 + 2j) over the 8 Booth rows
  localparam logic [15:0] ROW_SIGNS = 16'd43691;

  logic [3:0] stage_clk;

  for (genvar i = 0; i < 4; i++) begin : g_gate
    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  // ---------------------------------------------------------------
  // Weight multiply, one a lane
  // ---------------------------------------------------------------

  logic [LANES-1:0][23:0] weighted;

  // Negate bits of the rows and the rounding constant, with the sign
  // correction on top
  logic [14:0] negate_bits;
  logic [39:0] constant_row;

  for (genvar j = 0; j < 8; j++) begin : g_negate
    assign negate_bits[2*j] = digit[j][2];
  end

  for (genvar j = 0; j < 7; j++) begin : g_negate_gap
    assign negate_bits[2*j+1] = 1'b0;
  end

  assign constant_row = {ROW_SIGNS, 24'd0} + {25'd0, negate_bits} + 40'd1024;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    // Digits 4 to 7 form rows eight places up, so both halves have
    // the same shape
    logic [1:0][3:0][30:0] half_row;
    logic [1:0][30:0]      half_tree_sum;
    logic [1:0][29:4]      half_tree_carry;
    logic [1:0][30:0]      half_sum;
    logic [1:0][29:4]      half_carry;

    for (genvar h = 0; h < 2; h++) begin : g_half
      msm_booth_rows #(
        .XW     (24),
        .DIGITS (4),
        .WIDTH  (31)
      ) u_rows (
        .multiplicand (result[l]),
        .digit        (digit[4*h +: 4]),
        .row          (half_row[h])
      );

      msm_csa_tree #(
        .ROWS     (4),
        .WIDTH    (31),
        .CARRY_LO (4),
        .CARRY_HI (29)
      ) u_tree (
        .row   (half_row[h]),
        .sum   (half_tree_sum[h]),
        .carry (half_tree_carry[h])
      );
    end

    always_ff @(posedge stage_clk[0]) begin
      half_sum   <= half_tree_sum;
      half_carry <= half_tree_carry;
    end

    // Last reduction
    logic [3:0][38:0] last_row;
    logic [38:0]      last_tree_sum;
    logic [38:6]      last_tree_carry;
    logic [38:0]      product_sum;
    logic [38:6]      product_carry;

    assign last_row[0] = {8'd0, half_sum[0]};
    assign last_row[1] = {9'd0, half_carry[0], 4'd0};
    assign last_row[2] = {half_sum[1], 8'd0};
    assign last_row[3] = {1'b0, half_carry[1], 12'd0};

    msm_csa_tree #(
      .ROWS     (4),
      .WIDTH    (39),
      .CARRY_LO (6)
    ) u_last_tree (
      .row   (last_row),
      .sum   (last_tree_sum),
      .carry (last_tree_carry)
    );

    always_ff @(posedge stage_clk[1]) begin
      product_sum   <= last_tree_sum;
      product_carry <= last_tree_carry;
    end

    // Final add with the constant row, then shift
    logic [28:0] shifted;
    logic [10:0] unused_fraction;
    logic [28:0] rounded;

    assign {shifted, unused_fraction} = {1'b0, product_sum} + {1'b0, product_carry, 6'd0} + constant_row;

    always_ff @(posedge stage_clk[2]) begin
      rounded <= shifted;
    end

    // Saturation
    logic in_range;

    assign in_range = (rounded[28:23] == 6'b000000) || (rounded[28:23] == 6'b111111);

    always_ff @(posedge stage_clk[3]) begin
      if (in_range) begin
        weighted[l] <= rounded[23:0];
      end else if (rounded[28]) begin
        weighted[l] <= 24'h800000;
      end else begin
        weighted[l] <= 24'h7fffff;
      end
    end
  end

  // ---------------------------------------------------------------
  // Word of weighted values
  // ---------------------------------------------------------------

  logic [7:0][23:0] weighted_word;

  msm_word_asm #(
    .LANES      (LANES),
    .LANE_MAJOR (1'b0)
  ) u_asm (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (asm_load),
    .step    (asm_step),
    .value   (weighted),
    .word    (weighted_word)
  );

  // ---------------------------------------------------------------
  // Saturating add into the potential
  // ---------------------------------------------------------------

  logic sum_clk;

  msm_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (sum_load),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  for (genvar r = 0; r < 8; r++) begin : g_sum
    logic [24:0] total;
    logic        overflow;

    assign total    = {pot_old[r][23], pot_old[r]} + {weighted_word[r][23], weighted_word[r]};
    assign overflow = total[24] != total[23];

    always_ff @(posedge sum_clk) begin
      if (first) begin
        pot_new[r] <= weighted_word[r];
      end else if (!overflow) begin
        pot_new[r] <= total[23:0];
      end else if (total[24]) begin
        pot_new[r] <= 24'h800000;
      end else begin
        pot_new[r] <= 24'h7fffff;
      end
    end
  end

endmodule
