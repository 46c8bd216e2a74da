// ---------------------------------------------------------------------
// msm_coef_store.sv: Booth-coded coefficient sets and term weight
// ---------------------------------------------------------------------

module msm_coef_store (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [2:0]       load,
  input  logic [71:0]      coef,
  input  logic [15:0]      weight,
  input  logic             select,
  input  logic [1:0]       select_pass,
  output logic             active_load,
  output logic [5:0][17:0] active_digit,
  output logic [13:0]      active_bias,
  output logic [7:0][2:0]  weight_digit
);

  // Digit j of a two's complement value, as {negate, two, one}
  function automatic logic [2:0] booth_digit(input logic [2:0] bits);
    booth_digit[2] = bits[2];
    booth_digit[1] = (bits[2] ^ bits[1]) & ~(bits[1] ^ bits[0]);
    booth_digit[0] = bits[1] ^ bits[0];
  endfunction

  // ---------------------------------------------------------------
  // Recoding of the incoming set
  // ---------------------------------------------------------------

  logic [5:0][17:0] coded_digit;
  logic [13:0]      coded_bias;

  for (genvar k = 0; k < 6; k++) begin : g_coef
    logic [12:0] extended;

    assign extended = {coef[12*k +: 12], 1'b0};

    for (genvar j = 0; j < 6; j++) begin : g_digit
      assign coded_digit[k][3*j +: 3] = booth_digit(extended[2*j +: 3]);
    end
  end

  // Negate bits of all rows and the rounding constant
  always_comb begin
    coded_bias = 14'd1024;
    for (int k = 0; k < 6; k++) begin
      for (int j = 0; j < 6; j++) begin
        coded_bias = coded_bias + ({13'd0, coef[12*k + 2*j + 1]} << (2 * j));
      end
    end
  end

  // ---------------------------------------------------------------
  // Sets for x, y and z
  // ---------------------------------------------------------------

  logic [2:0][5:0][17:0] set_digit;
  logic [2:0][13:0]      set_bias;

  for (genvar a = 0; a < 3; a++) begin : g_set
    logic             set_clk;
    logic [5:0][17:0] digit_q;
    logic [13:0]      bias_q;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[a]),
      .test_enable (scan_en),
      .gated_clk   (set_clk)
    );

    always_ff @(posedge set_clk) begin
      digit_q <= coded_digit;
      bias_q  <= coded_bias;
    end

    assign set_digit[a] = digit_q;
    assign set_bias[a]  = bias_q;
  end

  // ---------------------------------------------------------------
  // Weight, loaded with the z set
  // ---------------------------------------------------------------

  logic [16:0] weight_extended;
  logic        weight_clk;

  assign weight_extended = {weight, 1'b0};

  msm_clock_gate u_gate_weight (
    .clk         (clk),
    .enable      (load[2]),
    .test_enable (scan_en),
    .gated_clk   (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    for (int j = 0; j < 8; j++) begin
      weight_digit[j] <= booth_digit(weight_extended[2*j +: 3]);
    end
  end

  // ---------------------------------------------------------------
  // Set of the element entering the pre-add stage
  // ---------------------------------------------------------------

  // The lanes take the set of the element entering the pre-add stage,
  // so a pass boundary inside the lane pipeline needs no bubble. A new
  // set clears the tracked pass, so the next element reloads it.
  logic [1:0] active_pass;

  assign active_load = select && (select_pass != active_pass);

  always_ff @(posedge clk) begin
    if (rst || (load != 3'b000)) begin
      active_pass <= 2'd0;
    end else if (select) begin
      active_pass <= select_pass;
    end
  end

  always_comb begin
    case (select_pass)
      2'd2: begin
        active_digit = set_digit[1];
        active_bias  = set_bias[1];
      end
      2'd3: begin
        active_digit = set_digit[2];
        active_bias  = set_bias[2];
      end
      default: begin
        active_digit = set_digit[0];
        active_bias  = set_bias[0];
      end
    endcase
  end

endmodule
