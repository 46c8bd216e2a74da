// ---------------------------------------------------------------------
// msm_strip_ctrl.sv: window reads and steps of the y pass
// ---------------------------------------------------------------------

// A strip is one x-word of one plane. Its words k = 0 to ny + 9 hold
// rows (k - 5) mod ny, and output row r uses words r to r + 10. A
// word shifts into the window three edges after its read, so a read
// waits until the row that needs the word leaving the window is in
// its last steps.
module msm_strip_ctrl #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [1:0]       planes,
  input  logic [1:0]       words,
  input  logic [4:0]       rows,
  input  logic [4:0]       first_row,
  input  logic [1:0]       planes_ready,
  input  logic [23:0]      mask,
  input  logic             lanes_free,

  // Reads
  input  logic             read_grant,
  output logic             read_req,
  output logic [7:0]       read_addr,
  output logic             shift,

  // Steps
  output logic             issue,
  output logic [STEPW-1:0] step,
  output logic [7:0]       issue_addr,
  output logic             issue_word_last,
  output logic             issue_pass_last,
  output logic [LANES-1:0] issue_zero
);

  logic       has_work;
  logic [1:0] last_plane;
  logic [1:0] last_word;
  logic [4:0] last_row;
  logic [5:0] last_k;

  assign has_work   = planes != 2'd0;
  assign last_plane = planes - 2'd1;
  assign last_word  = words - 2'd1;
  assign last_row   = rows - 5'd1;
  assign last_k     = {1'b0, rows} + 6'd9;

  // Issuer state used by the reader
  logic       issue_active;
  logic [3:0] issue_strip;
  logic [4:0] issue_row;
  logic       late_step;

  if (SPL > 4) begin : g_late
    assign late_step = step >= STEPW'(SPL - 4);
  end else begin : g_late_any
    assign late_step = 1'b1;
  end

  // ---------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------

  logic       read_active;
  logic [3:0] read_strip;
  logic [1:0] read_plane;
  logic [1:0] read_word;
  logic [5:0] read_k;
  logic [4:0] read_row;
  logic       read_fill;
  logic       read_same;
  logic       read_next;
  logic       window_free;
  logic       read_take;
  logic       read_strip_end;
  logic       read_last_strip;

  assign read_fill   = read_k < 6'd11;
  assign read_same   = issue_strip == read_strip;
  assign read_next   = (issue_strip + 4'd1) == read_strip;

  always_comb begin
    if (read_fill) begin
      window_free = (read_strip == 4'd0) || read_same || (read_next && (issue_row == last_row) && issue && late_step);
    end else begin
      window_free = read_same && (({1'b0, issue_row} + 6'd11 > read_k) || (({1'b0, issue_row} + 6'd11 == read_k) && issue && late_step));
    end
  end

  assign read_req        = read_active && (planes_ready > read_plane) && window_free;
  assign read_take       = read_req && read_grant;
  assign read_strip_end  = read_k == last_k;
  assign read_last_strip = (read_plane == last_plane) && (read_word == last_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= has_work;
    end else if (read_take && read_strip_end && read_last_strip) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_strip <= 4'd0;
      read_plane <= 2'd0;
      read_word  <= 2'd0;
      read_k     <= 6'd0;
      read_row   <= first_row;
    end else if (read_take && read_strip_end) begin
      read_strip <= read_strip + 4'd1;
      read_plane <= (read_word == last_word) ? read_plane + 2'd1 : read_plane;
      read_word  <= (read_word == last_word) ? 2'd0 : read_word + 2'd1;
      read_k     <= 6'd0;
      read_row   <= first_row;
    end else if (read_take) begin
      read_k   <= read_k + 6'd1;
      read_row <= (read_row == last_row) ? 5'd0 : read_row + 5'd1;
    end
  end

  assign read_addr = 8'(read_plane) * 8'd72 + 8'(read_row) * 8'd3 + 8'(read_word);

  // Reads in flight: port register, SRAM, read data register
  logic [2:0] flight;
  logic [2:0] flight_first;
  logic [2:0] flight_parity;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= 3'b000;
    end else begin
      flight <= {flight[1:0], read_take};
    end
  end

  always_ff @(posedge clk) begin
    flight_first  <= {flight_first[1:0], read_k == 6'd0};
    flight_parity <= {flight_parity[1:0], read_strip[0]};
  end

  assign shift = flight[2];

  // Words of the newest strip in the window
  logic [5:0] arrived;
  logic       arrived_parity;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      arrived        <= 6'd0;
      arrived_parity <= 1'b0;
    end else if (flight[2]) begin
      arrived        <= flight_first[2] ? 6'd1 : arrived + 6'd1;
      arrived_parity <= flight_parity[2];
    end
  end

  // ---------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------

  logic       row_run;
  logic       row_ready;
  logic       row_end;
  logic [1:0] issue_plane;
  logic [1:0] issue_word;
  logic       issue_last_strip;

  assign row_ready        = (arrived_parity == issue_strip[0]) && (arrived == {1'b0, issue_row} + 6'd11);
  assign issue            = issue_active && lanes_free && (row_run || row_ready);
  assign row_end          = step == STEPW'(SPL - 1);
  assign issue_last_strip = (issue_plane == last_plane) && (issue_word == last_word);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_active <= 1'b0;
      row_run      <= 1'b0;
    end else begin
      if (start) begin
        issue_active <= has_work;
        row_run      <= 1'b0;
      end else if (issue) begin
        row_run <= !row_end;
        if (row_end && (issue_row == last_row) && issue_last_strip) begin
          issue_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      step        <= '0;
      issue_strip <= 4'd0;
      issue_plane <= 2'd0;
      issue_word  <= 2'd0;
      issue_row   <= 5'd0;
    end else if (issue && !row_end) begin
      step <= step + STEPW'(1);
    end else if (issue && (issue_row != last_row)) begin
      step      <= '0;
      issue_row <= issue_row + 5'd1;
    end else if (issue) begin
      step        <= '0;
      issue_row   <= 5'd0;
      issue_strip <= issue_strip + 4'd1;
      issue_plane <= (issue_word == last_word) ? issue_plane + 2'd1 : issue_plane;
      issue_word  <= (issue_word == last_word) ? 2'd0 : issue_word + 2'd1;
    end
  end

  assign issue_addr = 8'(issue_plane) * 8'd72 + 8'(issue_row) * 8'd3 + 8'(issue_word);

  logic [31:0] mask_wide;

  assign mask_wide       = {8'd0, mask};
  assign issue_word_last = row_end;
  assign issue_pass_last = row_end && (issue_row == last_row) && issue_last_strip;

  // Column l * SPL + step of the strip word, rotated by the slice
  for (genvar l = 0; l < LANES; l++) begin : g_zero
    assign issue_zero[l] = ~mask_wide[{issue_word, 3'(l * SPL) + 3'(step)}];
  end

endmodule
