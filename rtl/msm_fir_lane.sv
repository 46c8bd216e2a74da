// ---------------------------------------------------------------------
// msm_fir_lane.sv: 11-tap symmetric FIR lane, one output a cycle
// ---------------------------------------------------------------------

module msm_fir_lane (
  input  logic              clk,
  input  logic              scan_en,
  input  logic [6:0]        stage_load,
  input  logic [10:0][23:0] tap,
  input  logic              set_load,
  input  logic [5:0][17:0]  set_digit,
  input  logic [13:0]       set_bias,
  input  logic              zero,
  output logic [23:0]       result
);

  // Bits 39:25 of minus the sum of 2^(25 + 2j) over the 36 Booth rows
  localparam logic [14:0] ROW_SIGNS = 15'd24578;

  logic [6:0] stage_clk;
  logic       set_clk;

  for (genvar i = 0; i < 7; i++) begin : g_gate
    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_load[i]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[i])
    );
  end

  msm_clock_gate u_gate_set (
    .clk         (clk),
    .enable      (set_load),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  // ---------------------------------------------------------------
  // Operands and pre-add
  // ---------------------------------------------------------------

  logic [10:0][23:0] operand;
  logic [23:0]       centre;
  logic [4:0][24:0]  pair;

  always_ff @(posedge stage_clk[0]) begin
    operand <= tap;
  end

  always_ff @(posedge stage_clk[1]) begin
    centre <= operand[5];
    for (int k = 1; k <= 5; k++) begin
      pair[k-1] <= {operand[5-k][23], operand[5-k]} + {operand[5+k][23], operand[5+k]};
    end
  end

  // Coefficient set of the element in the pre-add stage. Each lane
  // keeps its own copy to halve the load on the digit lines.
  logic [5:0][17:0] digit;
  logic [13:0]      bias;

  always_ff @(posedge set_clk) begin
    digit <= set_digit;
    bias  <= set_bias;
  end

  // ---------------------------------------------------------------
  // Partial products, reduced to two rows per coefficient
  // ---------------------------------------------------------------

  logic [5:0][24:0] multiplicand;
  logic [5:0][35:0] product_sum;
  logic [5:0][35:5] product_carry;
  logic [13:0]      product_bias;

  assign multiplicand[0] = {centre[23], centre};

  for (genvar k = 1; k < 6; k++) begin : g_pair
    assign multiplicand[k] = pair[k-1];
  end

  for (genvar k = 0; k < 6; k++) begin : g_product
    logic [5:0][35:0] row;
    logic [35:0]      sum;
    logic [35:5]      carry;

    msm_booth_rows #(
      .XW     (25),
      .DIGITS (6),
      .WIDTH  (36)
    ) u_rows (
      .multiplicand (multiplicand[k]),
      .digit        (digit[k]),
      .row          (row)
    );

    msm_csa_tree #(
      .ROWS     (6),
      .WIDTH    (36),
      .CARRY_LO (5)
    ) u_tree (
      .row   (row),
      .sum   (sum),
      .carry (carry)
    );

    always_ff @(posedge stage_clk[2]) begin
      product_sum[k]   <= sum;
      product_carry[k] <= carry;
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    product_bias <= bias;
  end

  // ---------------------------------------------------------------
  // Two half trees: coefficients 0 to 2 with the bias, and 3 to 5
  // ---------------------------------------------------------------

  logic [6:0][37:0] low_row;
  logic [5:0][37:0] high_row;
  logic [37:0]      low_tree_sum;
  logic [37:1]      low_tree_carry;
  logic [36:0]      high_tree_sum;
  logic [37:2]      high_tree_carry;
  logic [37:0]      low_sum;
  logic [37:1]      low_carry;
  logic [36:0]      high_sum;
  logic [37:2]      high_carry;

  for (genvar k = 0; k < 3; k++) begin : g_half_row
    assign low_row[2*k]    = {2'b00, product_sum[k]};
    assign low_row[2*k+1]  = {2'b00, product_carry[k], 5'b00000};
    assign high_row[2*k]   = {2'b00, product_sum[k+3]};
    assign high_row[2*k+1] = {2'b00, product_carry[k+3], 5'b00000};
  end

  assign low_row[6] = {24'd0, product_bias};

  msm_csa_tree #(
    .ROWS     (7),
    .WIDTH    (38),
    .CARRY_LO (1)
  ) u_low_tree (
    .row   (low_row),
    .sum   (low_tree_sum),
    .carry (low_tree_carry)
  );

  msm_csa_tree #(
    .ROWS     (6),
    .WIDTH    (38),
    .SUM_HI   (36),
    .CARRY_LO (2)
  ) u_high_tree (
    .row   (high_row),
    .sum   (high_tree_sum),
    .carry (high_tree_carry)
  );

  always_ff @(posedge stage_clk[3]) begin
    low_sum    <= low_tree_sum;
    low_carry  <= low_tree_carry;
    high_sum   <= high_tree_sum;
    high_carry <= high_tree_carry;
  end

  // ---------------------------------------------------------------
  // Last reduction to two rows
  // ---------------------------------------------------------------

  logic [3:0][38:0] last_row;
  logic [38:2]      last_tree_sum;
  logic [38:2]      last_tree_carry;
  logic [38:2]      total_sum;
  logic [38:2]      total_carry;

  assign last_row[0] = {1'b0, low_sum};
  assign last_row[1] = {1'b0, low_carry, 1'b0};
  assign last_row[2] = {2'b00, high_sum};
  assign last_row[3] = {1'b0, high_carry, 2'b00};

  msm_csa_tree #(
    .ROWS     (4),
    .WIDTH    (39),
    .SUM_LO   (2),
    .CARRY_LO (2)
  ) u_last_tree (
    .row   (last_row),
    .sum   (last_tree_sum),
    .carry (last_tree_carry)
  );

  always_ff @(posedge stage_clk[4]) begin
    total_sum   <= last_tree_sum;
    total_carry <= last_tree_carry;
  end

  // ---------------------------------------------------------------
  // Final add with the sign constant, then shift
  // ---------------------------------------------------------------

  logic [28:0] shifted;
  logic [10:0] unused_fraction;
  logic [28:0] rounded;

  // Bits 1 and 0 of the sum cannot carry, since the carry row starts
  // at bit 2
  assign {shifted, unused_fraction} = {1'b0, total_sum, 2'b00} + {1'b0, total_carry, 2'b00} + {ROW_SIGNS, 25'd0};

  always_ff @(posedge stage_clk[5]) begin
    rounded <= shifted;
  end

  // ---------------------------------------------------------------
  // Saturation
  // ---------------------------------------------------------------

  logic in_range;

  assign in_range = (rounded[28:23] == 6'b000000) || (rounded[28:23] == 6'b111111);

  always_ff @(posedge stage_clk[6]) begin
    if (zero) begin
      result <= 24'd0;
    end else if (in_range) begin
      result <= rounded[23:0];
    end else if (rounded[28]) begin
      result <= 24'h800000;
    end else begin
      result <= 24'h7fffff;
    end
  end

endmodule
