// ---------------------------------------------------------------------
// msm_ring_ctrl.sv: row reads and steps of the x and z passes
// ---------------------------------------------------------------------

// Rows are walked as an outer and an inner count: planes and rows in
// the x pass, rows and columns (column_walk) in the z pass. The reader
// fills the shadow while the ring works on the previous row.
module msm_ring_ctrl #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [1:0]       words,
  input  logic [4:0]       outer_count,
  input  logic [4:0]       inner_count,
  input  logic             column_walk,
  input  logic [23:0]      mask,

  // Reads
  input  logic             read_allow,
  input  logic             read_grant,
  output logic             read_req,
  output logic [7:0]       read_addr,
  output logic [1:0]       read_word,
  output logic [4:0]       read_outer,
  output logic [4:0]       read_inner,
  output logic [2:0]       shadow_load,

  // Steps
  output logic             ring_load,
  output logic             ring_rotate,
  output logic             issue,
  output logic [7:0]       issue_addr,
  output logic [STEPW-1:0] issue_step,
  output logic             issue_word_last,
  output logic             issue_group_last,
  output logic             issue_pass_last,
  output logic [LANES-1:0] issue_zero,
  output logic             done
);

  localparam int QW    = STEPW + 2;

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] RUN  = 2'd2;

  // Configuration, held from the start of the pass
  logic          has_work;
  logic          column_walk_q;
  logic [23:0]   mask_q;
  logic [31:0]   mask_wide;
  logic [1:0]    last_word;
  logic [4:0]    last_outer;
  logic [4:0]    last_inner;
  logic [QW-1:0] last_step;
  logic [1:0]    word_count;
  logic [7:0]    outer_step;
  logic [7:0]    inner_step;

  assign has_work  = (outer_count != 5'd0) && (inner_count != 5'd0);
  assign mask_wide = {8'd0, mask_q};

  always_ff @(posedge clk) begin
    if (start) begin
      column_walk_q <= column_walk;
      mask_q        <= mask;
      last_word     <= words - 2'd1;
      last_outer    <= outer_count - 5'd1;
      last_inner    <= inner_count - 5'd1;
    end
  end

  assign word_count = last_word + 2'd1;
  assign last_step  = {last_word, {STEPW{1'b1}}};
  assign outer_step = column_walk_q ? 8'd3 : 8'd72;
  assign inner_step = column_walk_q ? 8'd72 : 8'd3;

  logic [1:0]    state;
  logic [QW-1:0] step;
  logic [1:0]    ahead;
  logic [1:0]    arrived;
  logic          full;
  logic          early;

  // ---------------------------------------------------------------
  // Reader
  // ---------------------------------------------------------------

  logic       read_active;
  logic [7:0] read_base;
  logic [7:0] read_group_base;
  logic       read_row_end;
  logic       read_last_row;
  logic       read_take;

  assign read_row_end  = read_word == last_word;
  assign read_last_row = (read_outer == last_outer) && (read_inner == last_inner);
  assign read_req      = read_active && read_allow && ((ahead == 2'd0) || ((ahead == 2'd1) && early));
  assign read_addr     = read_base + {6'd0, read_word};
  assign read_take     = read_req && read_grant;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
    end else if (start) begin
      read_active <= has_work;
    end else if (read_take && read_row_end && read_last_row) begin
      read_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_word       <= 2'd0;
      read_outer      <= 5'd0;
      read_inner      <= 5'd0;
      read_base       <= 8'd0;
      read_group_base <= 8'd0;
    end else if (read_take && !read_row_end) begin
      read_word <= read_word + 2'd1;
    end else if (read_take && (read_inner == last_inner)) begin
      read_word       <= 2'd0;
      read_inner      <= 5'd0;
      read_outer      <= read_outer + 5'd1;
      read_base       <= read_group_base + outer_step;
      read_group_base <= read_group_base + outer_step;
    end else if (read_take) begin
      read_word  <= 2'd0;
      read_inner <= read_inner + 5'd1;
      read_base  <= read_base + inner_step;
    end
  end

  // Reads in flight: port register, SRAM, read data register
  logic [2:0]      flight;
  logic [2:0][1:0] flight_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      flight <= 3'b000;
    end else begin
      flight <= {flight[1:0], read_take};
    end
  end

  always_ff @(posedge clk) begin
    flight_word <= {flight_word[1:0], read_word};
  end

  for (genvar w = 0; w < 3; w++) begin : g_load
    assign shadow_load[w] = flight[2] && (flight_word[2] == 2'(w));
  end

  // Rows read completely and not yet in the ring
  always_ff @(posedge clk) begin
    if (rst || start) begin
      ahead <= 2'd0;
    end else begin
      ahead <= ahead + {1'b0, read_take && read_row_end} - {1'b0, ring_load};
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      arrived <= 2'd0;
    end else begin
      arrived <= (ring_load ? 2'd0 : arrived) + {1'b0, flight[2]};
    end
  end

  assign full = arrived == word_count;

  // A read of the row after next arrives three edges later. That is
  // safe once the ring takes the shadow within two edges, or waits
  // for it.
  assign early = (state == WAIT) || ((state == RUN) && (step >= last_step - QW'(2)));

  // ---------------------------------------------------------------
  // Steps
  // ---------------------------------------------------------------

  logic       row_end;
  logic [4:0] issue_outer;
  logic [4:0] issue_inner;
  logic [7:0] issue_base;
  logic [7:0] issue_group_base;
  logic       issue_last_row;

  assign row_end        = step == last_step;
  assign issue_last_row = (issue_outer == last_outer) && (issue_inner == last_inner);

  always_comb begin
    ring_load   = 1'b0;
    ring_rotate = 1'b0;
    issue       = 1'b0;
    if (state == WAIT) begin
      ring_load = full;
    end else if (state == RUN) begin
      issue = 1'b1;
      if (!row_end) begin
        ring_rotate = 1'b1;
      end else if (!issue_last_row) begin
        ring_load = full;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else if (start) begin
      state <= has_work ? WAIT : IDLE;
    end else if ((state == WAIT) && full) begin
      state <= RUN;
    end else if ((state == RUN) && row_end && issue_last_row) begin
      state <= IDLE;
    end else if ((state == RUN) && row_end && !full) begin
      state <= WAIT;
    end
  end

  always_ff @(posedge clk) begin
    if (start || ring_load) begin
      step <= '0;
    end else if (ring_rotate) begin
      step <= step + QW'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      issue_outer      <= 5'd0;
      issue_inner      <= 5'd0;
      issue_base       <= 8'd0;
      issue_group_base <= 8'd0;
    end else if (issue && row_end && (issue_inner == last_inner)) begin
      issue_inner      <= 5'd0;
      issue_outer      <= issue_outer + 5'd1;
      issue_base       <= issue_group_base + outer_step;
      issue_group_base <= issue_group_base + outer_step;
    end else if (issue && row_end) begin
      issue_inner <= issue_inner + 5'd1;
      issue_base  <= issue_base + inner_step;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= (start && !has_work) || (issue && row_end && issue_last_row);
    end
  end

  assign issue_addr       = issue_base + {6'd0, step[QW-1:STEPW]};
  assign issue_step       = step[STEPW-1:0];
  assign issue_word_last  = step[STEPW-1:0] == {STEPW{1'b1}};
  assign issue_group_last = row_end && (issue_inner == last_inner);
  assign issue_pass_last  = row_end && issue_last_row;

  for (genvar l = 0; l < LANES; l++) begin : g_zero
    assign issue_zero[l] = ~mask_wide[5'(step) * 5'(LANES) + 5'(l)];
  end

endmodule
