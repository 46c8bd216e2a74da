// ---------------------------------------------------------------------
// msm_csa_tree.sv: carry-save reduction of rows to two
// ---------------------------------------------------------------------

// ROWS must be 3 or more. The caller chooses WIDTH so that no carry
// leaves the top bit, and names the bits of the two result rows that
// can be non-zero or are needed: sum SUM_LO to SUM_HI, carry
// CARRY_LO to CARRY_HI.
module msm_csa_tree #(
  parameter int ROWS     = 6,
  parameter int WIDTH    = 36,
  parameter int SUM_LO   = 0,
  parameter int SUM_HI   = WIDTH - 1,
  parameter int CARRY_LO = 1,
  parameter int CARRY_HI = WIDTH - 1
) (
  input  logic [ROWS-1:0][WIDTH-1:0] row,
  output logic [SUM_HI:SUM_LO]       sum,
  output logic [CARRY_HI:CARRY_LO]   carry
);

  if (ROWS == 3) begin : g_last
    localparam int LOW_USED  = (SUM_LO < CARRY_LO - 1) ? SUM_LO : CARRY_LO - 1;
    localparam int HIGH_USED = (SUM_HI > CARRY_HI - 1) ? SUM_HI : CARRY_HI - 1;

    assign sum   = row[0][SUM_HI:SUM_LO] ^ row[1][SUM_HI:SUM_LO] ^ row[2][SUM_HI:SUM_LO];
    assign carry = (row[0][CARRY_HI-1:CARRY_LO-1] & row[1][CARRY_HI-1:CARRY_LO-1])
                 | (row[0][CARRY_HI-1:CARRY_LO-1] & row[2][CARRY_HI-1:CARRY_LO-1])
                 | (row[1][CARRY_HI-1:CARRY_LO-1] & row[2][CARRY_HI-1:CARRY_LO-1]);

    // Bits outside both result rows are zero by construction
    if (LOW_USED > 0) begin : g_low
      logic unused_low;

      assign unused_low = ^{row[0][LOW_USED-1:0], row[1][LOW_USED-1:0], row[2][LOW_USED-1:0]};
    end

    if (HIGH_USED < WIDTH - 1) begin : g_high
      logic unused_high;

      assign unused_high = ^{row[0][WIDTH-1:HIGH_USED+1], row[1][WIDTH-1:HIGH_USED+1], row[2][WIDTH-1:HIGH_USED+1]};
    end
  end else begin : g_level
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT   = 2 * GROUPS + ROWS % 3;

    logic [NEXT-1:0][WIDTH-1:0] reduced;

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      assign reduced[2*g]   = row[3*g] ^ row[3*g+1] ^ row[3*g+2];
      assign reduced[2*g+1] = {(row[3*g][WIDTH-2:0] & row[3*g+1][WIDTH-2:0])
                             | (row[3*g][WIDTH-2:0] & row[3*g+2][WIDTH-2:0])
                             | (row[3*g+1][WIDTH-2:0] & row[3*g+2][WIDTH-2:0]), 1'b0};
    end

    for (genvar r = 0; r < ROWS % 3; r++) begin : g_pass
      assign reduced[2*GROUPS+r] = row[3*GROUPS+r];
    end

    msm_csa_tree #(
      .ROWS     (NEXT),
      .WIDTH    (WIDTH),
      .SUM_LO   (SUM_LO),
      .SUM_HI   (SUM_HI),
      .CARRY_LO (CARRY_LO),
      .CARRY_HI (CARRY_HI)
    ) u_next (
      .row   (reduced),
      .sum   (sum),
      .carry (carry)
    );
  end

endmodule
