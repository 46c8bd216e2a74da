// ---------------------------------------------------------------------
// msm_booth_rows.sv: radix-4 Booth partial-product rows
// ---------------------------------------------------------------------

// Each digit is {negate, two, one}. The top bit of every row is
// inverted, so the caller adds minus 2^(XW + 2j) for each row j into
// its constant row, together with the negate bits.
module msm_booth_rows #(
  parameter int XW     = 25,
  parameter int DIGITS = 6,
  parameter int WIDTH  = 36
) (
  input  logic [XW-1:0]                multiplicand,
  input  logic [DIGITS-1:0][2:0]       digit,
  output logic [DIGITS-1:0][WIDTH-1:0] row
);

  for (genvar j = 0; j < DIGITS; j++) begin : g_row
    logic [XW:0] magnitude;
    logic [XW:0] term;

    assign magnitude = ({(XW+1){digit[j][0]}} & {multiplicand[XW-1], multiplicand})
                     | ({(XW+1){digit[j][1]}} & {multiplicand, 1'b0});
    assign term      = magnitude ^ {(XW+1){digit[j][2]}};
    assign row[j]    = {{(WIDTH-XW-1){1'b0}}, ~term[XW], term[XW-1:0]} << (2 * j);
  end

endmodule
