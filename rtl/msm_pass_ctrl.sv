// ---------------------------------------------------------------------
// msm_pass_ctrl.sv: pass sequencing, bank ports and result routing
// ---------------------------------------------------------------------

module msm_pass_ctrl #(
  parameter int LANES = 2,
  localparam int SPL   = 8 / LANES,
  localparam int STEPW = (SPL > 4) ? 3 : 2
) (
  input  logic             clk,
  input  logic             rst,

  // Level configuration
  input  logic [1:0]       words_x,
  input  logic [1:0]       words_z,
  input  logic [1:0]       planes,
  input  logic [1:0]       columns,
  input  logic [4:0]       size_y,
  input  logic [4:0]       first_row,
  input  logic [2:0]       own_plane,
  input  logic [2:0]       own_column,
  input  logic [23:0]      mask_x,
  input  logic [23:0]      mask_y,
  input  logic [23:0]      mask_z,
  input  logic [24:3]      hot_x,
  input  logic [24:3]      hot_z,

  // Commands
  input  logic             xy_start,
  input  logic             turn_start_now,
  input  logic             turn_start,
  input  logic             first,
  input  logic             chg_valid_now,
  input  logic [7:0]       chg_addr_now,
  input  logic             pot_req_now,
  input  logic [7:0]       pot_addr_now,
  output logic             xy_done,
  output logic             z_done,
  output logic             pot_valid,

  // Bank ports
  output logic             chg_ce,
  output logic             chg_we,
  output logic [7:0]       chg_addr,
  output logic             chg_capture,
  output logic             wk1_ce,
  output logic             wk1_we,
  output logic [7:0]       wk1_addr,
  output logic             wk1_capture,
  output logic             wk2_ce,
  output logic             wk2_we,
  output logic [7:0]       wk2_addr,
  output logic             pot_ce,
  output logic             pot_we,
  output logic [7:0]       pot_addr,
  output logic             pot_capture,

  // Staging
  output logic             ring_source_z,
  output logic [24:3]      ring_hot,
  output logic             ring_hot_load,
  output logic [2:0]       shadow_load,
  output logic             ring_load,
  output logic             ring_rotate,
  output logic             window_shift,
  output logic [STEPW-1:0] window_step,
  output logic             operand_y,

  // Lanes
  output logic [6:0]       lane_load,
  output logic             select,
  output logic [1:0]       select_pass,
  output logic [LANES-1:0] lane_zero,

  // Results
  output logic [STEPW-1:0] result_step,
  output logic             x_load,
  output logic             y_load,
  output logic [3:0]       weight_load,
  output logic             asm_load,
  output logic [STEPW-1:0] asm_step,
  output logic             sum_load,
  output logic             sum_first,

  // Turn port
  output logic             send_word,
  output logic             send_own,
  output logic             send_high,
  output logic             turn_mode,
  output logic             take_phase0,
  output logic             take_phase1
);

  localparam logic [1:0] PASS_X = 2'd1;
  localparam logic [1:0] PASS_Y = 2'd2;
  localparam logic [1:0] PASS_Z = 2'd3;

  // ---------------------------------------------------------------
  // Pass state
  // ---------------------------------------------------------------

  logic       x_issued;
  logic [1:0] planes_written;
  logic       ring_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_source_z <= 1'b0;
      operand_y     <= 1'b0;
      turn_mode     <= 1'b0;
      x_issued      <= 1'b0;
    end else if (xy_start) begin
      ring_source_z <= 1'b0;
      operand_y     <= 1'b0;
      turn_mode     <= 1'b0;
      x_issued      <= 1'b0;
    end else if (turn_start) begin
      ring_source_z <= 1'b1;
      operand_y     <= 1'b0;
      turn_mode     <= 1'b1;
    end else if (ring_done && !ring_source_z) begin
      operand_y <= 1'b1;
      x_issued  <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_hot_load <= 1'b0;
    end else begin
      ring_hot_load <= xy_start || turn_start;
    end
  end

  always_ff @(posedge clk) begin
    if (xy_start) begin
      ring_hot <= hot_x;
    end else if (turn_start) begin
      ring_hot <= hot_z;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_start) begin
      sum_first <= first;
    end
  end

  // ---------------------------------------------------------------
  // x and z rows
  // ---------------------------------------------------------------

  logic             ring_start;
  logic [1:0]       ring_words;
  logic [4:0]       ring_outer;
  logic [4:0]       ring_inner;
  logic [23:0]      ring_mask;
  logic             ring_read_allow;
  logic             ring_read_grant;
  logic             ring_read_req;
  logic [7:0]       ring_read_addr;
  logic [1:0]       ring_read_word;
  logic [4:0]       ring_read_outer;
  logic [4:0]       ring_read_inner;
  logic             ring_issue;
  logic [7:0]       ring_issue_addr;
  logic [STEPW-1:0] ring_issue_step;
  logic             ring_issue_word_last;
  logic             ring_issue_group_last;
  logic             ring_issue_pass_last;
  logic [LANES-1:0] ring_issue_zero;
  logic [8:0]       turn_written;
  logic             turn_done;

  logic ring_z;

  // The z pass starts with the turn and reads a column word once the
  // turn has written it, so its first columns overlap the last turn
  // plane
  assign ring_z          = turn_start || (ring_source_z && !xy_start);
  assign ring_start      = xy_start || turn_start;
  assign ring_words      = ring_z ? words_z : words_x;
  assign ring_outer      = ring_z ? size_y : {3'd0, planes};
  assign ring_inner      = ring_z ? {3'd0, columns} : size_y;
  assign ring_mask       = ring_z ? mask_z : mask_x;
  assign ring_read_allow = !ring_source_z || turn_done || ({ring_read_word, ring_read_outer, ring_read_inner} < {turn_written[8:7], turn_written[6:2], 3'd0, turn_written[1:0]});

  msm_ring_ctrl #(
    .LANES (LANES)
  ) u_ring_ctrl (
    .clk              (clk),
    .rst              (rst),
    .start            (ring_start),
    .words            (ring_words),
    .outer_count      (ring_outer),
    .inner_count      (ring_inner),
    .column_walk      (ring_z),
    .mask             (ring_mask),
    .read_allow       (ring_read_allow),
    .read_grant       (ring_read_grant),
    .read_req         (ring_read_req),
    .read_addr        (ring_read_addr),
    .read_word        (ring_read_word),
    .read_outer       (ring_read_outer),
    .read_inner       (ring_read_inner),
    .shadow_load      (shadow_load),
    .ring_load        (ring_load),
    .ring_rotate      (ring_rotate),
    .issue            (ring_issue),
    .issue_addr       (ring_issue_addr),
    .issue_step       (ring_issue_step),
    .issue_word_last  (ring_issue_word_last),
    .issue_group_last (ring_issue_group_last),
    .issue_pass_last  (ring_issue_pass_last),
    .issue_zero       (ring_issue_zero),
    .done             (ring_done)
  );

  // ---------------------------------------------------------------
  // y strips
  // ---------------------------------------------------------------

  logic             strip_read_grant;
  logic             strip_read_req;
  logic [7:0]       strip_read_addr;
  logic             strip_issue;
  logic [7:0]       strip_issue_addr;
  logic             strip_issue_word_last;
  logic             strip_issue_pass_last;
  logic [LANES-1:0] strip_issue_zero;

  msm_strip_ctrl #(
    .LANES (LANES)
  ) u_strip_ctrl (
    .clk             (clk),
    .rst             (rst),
    .start           (xy_start),
    .planes          (planes),
    .words           (words_x),
    .rows            (size_y),
    .first_row       (first_row),
    .planes_ready    (planes_written),
    .mask            (mask_y),
    .lanes_free      (x_issued),
    .read_grant      (strip_read_grant),
    .read_req        (strip_read_req),
    .read_addr       (strip_read_addr),
    .shift           (window_shift),
    .issue           (strip_issue),
    .step            (window_step),
    .issue_addr      (strip_issue_addr),
    .issue_word_last (strip_issue_word_last),
    .issue_pass_last (strip_issue_pass_last),
    .issue_zero      (strip_issue_zero)
  );

  // ---------------------------------------------------------------
  // Turn
  // ---------------------------------------------------------------

  logic       turn_read_now;
  logic       turn_read_own;
  logic [7:0] turn_read_addr;
  logic       turn_write_own;
  logic [7:0] turn_write_addr;

  msm_turn_ctrl u_turn_ctrl (
    .clk         (clk),
    .rst         (rst),
    .start_now   (turn_start_now),
    .start       (turn_start),
    .planes      (words_z),
    .rows        (size_y),
    .columns     (words_x),
    .own_plane   (own_plane),
    .own_column  (own_column),
    .read_now    (turn_read_now),
    .read_own    (turn_read_own),
    .read_addr   (turn_read_addr),
    .send_word   (send_word),
    .send_own    (send_own),
    .send_high   (send_high),
    .take_phase0 (take_phase0),
    .take_phase1 (take_phase1),
    .write_own   (turn_write_own),
    .write_addr  (turn_write_addr),
    .written     (turn_written),
    .done        (turn_done)
  );

  // ---------------------------------------------------------------
  // Lane tags
  // ---------------------------------------------------------------

  logic [6:0]                   tag_valid;
  logic [6:0][1:0]              tag_pass;
  logic [6:0][STEPW-1:0]        tag_step;
  logic [6:0]                   tag_word_last;
  logic [6:0]                   tag_group_last;
  logic [6:0]                   tag_pass_last;
  logic [6:0][7:0]              tag_addr;
  logic [5:0][LANES-1:0]        tag_zero;
  logic                         issue;

  assign issue = ring_issue || strip_issue;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid <= 7'd0;
    end else begin
      tag_valid <= {tag_valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    tag_pass[6:1]       <= tag_pass[5:0];
    tag_step[6:1]       <= tag_step[5:0];
    tag_word_last[6:1]  <= tag_word_last[5:0];
    tag_group_last[6:1] <= tag_group_last[5:0];
    tag_pass_last[6:1]  <= tag_pass_last[5:0];
    tag_addr[6:1]       <= tag_addr[5:0];
    tag_zero[5:1]       <= tag_zero[4:0];
    if (strip_issue) begin
      tag_pass[0]       <= PASS_Y;
      tag_step[0]       <= window_step;
      tag_word_last[0]  <= strip_issue_word_last;
      tag_group_last[0] <= 1'b0;
      tag_pass_last[0]  <= strip_issue_pass_last;
      tag_addr[0]       <= strip_issue_addr;
      tag_zero[0]       <= strip_issue_zero;
    end else begin
      tag_pass[0]       <= ring_source_z ? PASS_Z : PASS_X;
      tag_step[0]       <= ring_issue_step;
      tag_word_last[0]  <= ring_issue_word_last;
      tag_group_last[0] <= ring_issue_group_last;
      tag_pass_last[0]  <= ring_issue_pass_last;
      tag_addr[0]       <= ring_issue_addr;
      tag_zero[0]       <= ring_issue_zero;
    end
  end

  assign lane_load   = {tag_valid[5:0], issue};
  assign select      = tag_valid[0];
  assign select_pass = tag_pass[0];
  assign lane_zero   = tag_zero[5];
  assign result_step = tag_step[6];

  // ---------------------------------------------------------------
  // Results of the x and y passes
  // ---------------------------------------------------------------

  logic x_write;
  logic y_write;

  assign x_load  = tag_valid[6] && (tag_pass[6] == PASS_X);
  assign y_load  = tag_valid[6] && (tag_pass[6] == PASS_Y);
  assign x_write = x_load && tag_word_last[6];
  assign y_write = y_load && tag_word_last[6];

  always_ff @(posedge clk) begin
    if (rst || xy_start) begin
      planes_written <= 2'd0;
    end else if (x_write && tag_group_last[6]) begin
      planes_written <= planes_written + 2'd1;
    end
  end

  // ---------------------------------------------------------------
  // Weight and accumulation
  // ---------------------------------------------------------------

  logic [4:1]            weight_valid;
  logic [4:1][STEPW-1:0] weight_step;
  logic [4:1]            weight_word_last;
  logic [4:1]            weight_pass_last;
  logic [4:1][7:0]       weight_addr;
  logic                  z_result;
  logic                  complete;
  logic                  complete_last;
  logic [7:0]            complete_addr;
  logic                  pot_read;

  assign z_result = tag_valid[6] && (tag_pass[6] == PASS_Z);

  always_ff @(posedge clk) begin
    if (rst) begin
      weight_valid <= 4'b0000;
      complete     <= 1'b0;
    end else begin
      weight_valid <= {weight_valid[3:1], z_result};
      complete     <= weight_valid[4] && weight_word_last[4];
    end
  end

  always_ff @(posedge clk) begin
    weight_step      <= {weight_step[3:1], tag_step[6]};
    weight_word_last <= {weight_word_last[3:1], tag_word_last[6]};
    weight_pass_last <= {weight_pass_last[3:1], tag_pass_last[6]};
    weight_addr      <= {weight_addr[3:1], tag_addr[6]};
    complete_last    <= weight_pass_last[4];
    complete_addr    <= weight_addr[4];
  end

  assign weight_load = {weight_valid[3:1], z_result};
  assign asm_load    = weight_valid[4];
  assign asm_step    = weight_step[4];
  assign sum_load    = complete;

  // The old word is read when step 1 of a word is assembled, so it is
  // in the read data register with the last step, and the read never
  // meets the write of the word before.
  assign pot_read = weight_valid[4] && (weight_step[4] == STEPW'(1)) && !sum_first;

  // ---------------------------------------------------------------
  // CHG port
  // ---------------------------------------------------------------

  assign ring_read_grant = ring_source_z ? !(take_phase1 || x_write) : !chg_valid_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      chg_ce <= 1'b0;
      chg_we <= 1'b0;
    end else begin
      chg_ce <= chg_valid_now || (ring_read_req && !ring_source_z);
      chg_we <= chg_valid_now;
    end
  end

  always_ff @(posedge clk) begin
    chg_addr <= chg_valid_now ? chg_addr_now : ring_read_addr;
  end

  // ---------------------------------------------------------------
  // WK1 port: writes take the slot, reads wait
  // ---------------------------------------------------------------

  logic wk1_read;

  assign strip_read_grant = !(take_phase1 || x_write);
  assign wk1_read         = (strip_read_req || (ring_read_req && ring_source_z)) && !(take_phase1 || x_write);

  always_ff @(posedge clk) begin
    if (rst) begin
      wk1_ce <= 1'b0;
      wk1_we <= 1'b0;
    end else begin
      wk1_ce <= (take_phase1 && turn_write_own) || x_write || wk1_read;
      wk1_we <= (take_phase1 && turn_write_own) || x_write;
    end
  end

  always_ff @(posedge clk) begin
    if (take_phase1) begin
      wk1_addr <= turn_write_addr;
    end else if (x_write) begin
      wk1_addr <= tag_addr[6];
    end else if (strip_read_req) begin
      wk1_addr <= strip_read_addr;
    end else begin
      wk1_addr <= ring_read_addr;
    end
  end

  // ---------------------------------------------------------------
  // WK2 port
  // ---------------------------------------------------------------

  logic turn_read_first;

  assign turn_read_first = turn_start_now && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      wk2_ce <= 1'b0;
      wk2_we <= 1'b0;
    end else begin
      wk2_ce <= (turn_read_first && own_plane[0]) || (turn_read_now && turn_read_own) || y_write;
      wk2_we <= y_write;
    end
  end

  always_ff @(posedge clk) begin
    if (turn_read_first) begin
      wk2_addr <= 8'd0;
    end else if (turn_read_now) begin
      wk2_addr <= turn_read_addr;
    end else begin
      wk2_addr <= tag_addr[6];
    end
  end

  // ---------------------------------------------------------------
  // POT port
  // ---------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      pot_ce <= 1'b0;
      pot_we <= 1'b0;
    end else begin
      pot_ce <= pot_req_now || complete || pot_read;
      pot_we <= !pot_req_now && complete;
    end
  end

  always_ff @(posedge clk) begin
    if (pot_req_now) begin
      pot_addr <= pot_addr_now;
    end else if (complete) begin
      pot_addr <= complete_addr;
    end else begin
      pot_addr <= weight_addr[4];
    end
  end

  // ---------------------------------------------------------------
  // Read data capture and unload response
  // ---------------------------------------------------------------

  logic pot_request;
  logic pot_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      chg_capture <= 1'b0;
      wk1_capture <= 1'b0;
      pot_capture <= 1'b0;
      pot_request <= 1'b0;
      pot_reading <= 1'b0;
      pot_valid   <= 1'b0;
    end else begin
      chg_capture <= chg_ce && !chg_we;
      wk1_capture <= wk1_ce && !wk1_we;
      pot_capture <= pot_ce && !pot_we;
      pot_request <= pot_req_now;
      pot_reading <= pot_request;
      pot_valid   <= pot_reading;
    end
  end

  // ---------------------------------------------------------------
  // Done
  // ---------------------------------------------------------------

  logic xy_last_written;
  logic xy_empty;
  logic z_pending;
  logic z_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      xy_last_written <= 1'b0;
      xy_empty        <= 1'b0;
      xy_done         <= 1'b0;
    end else begin
      xy_last_written <= y_write && tag_pass_last[6];
      xy_empty        <= xy_start && (planes == 2'd0);
      xy_done         <= xy_last_written || xy_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      z_pending <= 1'b0;
      z_written <= 1'b0;
      z_done    <= 1'b0;
    end else begin
      z_done <= z_pending && z_written && turn_done;
      if (turn_start) begin
        z_pending <= 1'b1;
        z_written <= columns == 2'd0;
      end else if (z_pending && z_written && turn_done) begin
        z_pending <= 1'b0;
      end else if (complete && complete_last) begin
        z_written <= 1'b1;
      end
    end
  end

  // A turn value is written to WK1 five cycles after its WK2 read,
  // within the seven-cycle limit of the link
  logic turn_read_port;
  logic turn_write_port;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_read_port  <= 1'b0;
      turn_write_port <= 1'b0;
    end else begin
      turn_read_port  <= turn_read_first || turn_read_now;
      turn_write_port <= take_phase1;
    end
  end

  // The check waits for a first reset, because a random start state
  // fills its history with values that no reset has cleared
  bit turn_check_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      turn_check_armed <= 1'b1;
    end
  end

  a_turn_read_to_write : assert property (@(posedge clk) disable iff (rst || !turn_check_armed) turn_write_port == $past(turn_read_port, 5));

endmodule
