// ---------------------------------------------------------------------
// msm_fifo.sv: register FIFO with a clock gate per entry
// ---------------------------------------------------------------------

module msm_fifo #(
  parameter int WIDTH      = 193,
  parameter int ADDR_WIDTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              write,
  input  logic [WIDTH-1:0]  write_data,
  input  logic              read,
  output logic [WIDTH-1:0]  read_data,
  output logic              empty
);

  localparam int DEPTH = 1 << ADDR_WIDTH;

  logic [ADDR_WIDTH:0]  write_ptr;
  logic [ADDR_WIDTH:0]  read_ptr;

  // Pointers ----------------------------------------------------------

  // The writer holds credits for every entry, so write never finds the
  // FIFO full and read is only asked for when it is not empty.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= '0;
      read_ptr  <= '0;
    end else begin
      if (write) begin
        write_ptr <= write_ptr + (ADDR_WIDTH+1)'(1);
      end
      if (read) begin
        read_ptr <= read_ptr + (ADDR_WIDTH+1)'(1);
      end
    end
  end

  assign empty = (write_ptr == read_ptr);

  // Storage -----------------------------------------------------------

  logic [WIDTH-1:0]  entry [DEPTH];

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [WIDTH-1:0]  value;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (write && (write_ptr[ADDR_WIDTH-1:0] == ADDR_WIDTH'(e))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_data;
    end

    assign entry[e] = value;
  end

  assign read_data = entry[read_ptr[ADDR_WIDTH-1:0]];

endmodule
