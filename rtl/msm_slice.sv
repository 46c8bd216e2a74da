// ---------------------------------------------------------------------
// msm_slice.sv: one slice of the MSM grid convolution engine
// ---------------------------------------------------------------------

module msm_slice #(
  parameter int LANES = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [2:0]   slice_id,
  input  logic [4:0]   seq_nx,
  input  logic [4:0]   seq_ny,
  input  logic [4:0]   seq_nz,
  input  logic [2:0]   seq_coef_load,
  input  logic [71:0]  seq_coef,
  input  logic [15:0]  seq_weight,
  input  logic         seq_first,
  input  logic         seq_xy_start,
  input  logic         seq_turn_start,
  output logic         seq_ready,
  output logic         seq_xy_done,
  output logic         seq_z_done,
  input  logic         chg_valid,
  input  logic [7:0]   chg_addr,
  input  logic [191:0] chg_data,
  input  logic         pot_req,
  input  logic [7:0]   pot_addr,
  output logic         pot_valid,
  output logic [191:0] pot_data,
  output logic [95:0]  xbar_out,
  input  logic [95:0]  xbar_in,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int SPL   = 8 / LANES;
  localparam int STEPW = (SPL > 4) ? 3 : 2;

  // Chains are stitched by the implementation flow
  logic unused_scan;

  assign unused_scan = ^scan_in;
  assign scan_out    = 4'b0000;

  // ---------------------------------------------------------------
  // Reset and input registers
  // ---------------------------------------------------------------

  logic reset_n_q;
  logic rst;

  always_ff @(posedge clk) begin
    reset_n_q <= rst_n;
  end

  assign rst = !reset_n_q;

  always_ff @(posedge clk) begin
    seq_ready <= reset_n_q;
  end

  logic [2:0]  id;
  logic [4:0]  size_x;
  logic [4:0]  size_y;
  logic [4:0]  size_z;
  logic [71:0] coef;
  logic [15:0] weight;
  logic        first;
  logic [2:0]  coef_load;
  logic        xy_start;
  logic        turn_start;

  always_ff @(posedge clk) begin
    id     <= slice_id;
    size_x <= seq_nx;
    size_y <= seq_ny;
    size_z <= seq_nz;
    coef   <= seq_coef;
    weight <= seq_weight;
    first  <= seq_first;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      coef_load  <= 3'b000;
      xy_start   <= 1'b0;
      turn_start <= 1'b0;
    end else begin
      coef_load  <= seq_coef_load;
      xy_start   <= seq_xy_start;
      turn_start <= seq_turn_start;
    end
  end

  // ---------------------------------------------------------------
  // Level configuration from the sizes and the slice index
  // ---------------------------------------------------------------

  function automatic logic [1:0] words_of(input logic [4:0] size);
    if (size > 5'd16) begin
      return 2'd3;
    end else if (size > 5'd8) begin
      return 2'd2;
    end
    return 2'd1;
  endfunction

  function automatic logic [24:3] hot_of(input logic [4:0] size);
    hot_of = '0;
    for (int n = 3; n <= 24; n++) begin
      hot_of[n] = size == 5'(n);
    end
  endfunction

  function automatic logic [23:0] mask_of(input logic [4:0] size);
    for (int i = 0; i < 24; i++) begin
      mask_of[i] = 5'(i) < size;
    end
  endfunction

  // The sizes are static during a level, so the derived values are
  // decoded from the input registers without further registers
  logic [1:0]  words_x;
  logic [1:0]  words_z;
  logic [2:0]  own_plane;
  logic [2:0]  own_column;
  logic [1:0]  planes;
  logic [1:0]  columns;
  logic [4:0]  first_row;
  logic [23:0] mask_x;
  logic [23:0] mask_y;
  logic [23:0] mask_z;
  logic [24:3] hot_x;
  logic [24:3] hot_z;

  for (genvar j = 0; j < 3; j++) begin : g_own
    assign own_plane[j]  = {2'(j), id} < size_z;
    assign own_column[j] = {2'(j), id} < size_x;
  end

  assign words_x   = words_of(size_x);
  assign words_z   = words_of(size_z);
  assign planes    = 2'(own_plane[0]) + 2'(own_plane[1]) + 2'(own_plane[2]);
  assign columns   = 2'(own_column[0]) + 2'(own_column[1]) + 2'(own_column[2]);
  assign first_row = (size_y > 5'd4) ? size_y - 5'd5 : ((size_y == 5'd4) ? 5'd3 : 5'd1);
  assign mask_x    = mask_of(size_x);
  assign mask_z    = mask_of(size_z);
  assign hot_x     = hot_of(size_x);
  assign hot_z     = hot_of(size_z);

  // The x pass stores word position r as x = 8w + (id + r) mod 8
  for (genvar w = 0; w < 3; w++) begin : g_mask_y
    for (genvar r = 0; r < 8; r++) begin : g_position
      logic [2:0] natural;

      assign natural          = 3'(r) + id;
      assign mask_y[8*w + r]  = mask_x[{2'(w), natural}];
    end
  end

  // ---------------------------------------------------------------
  // Pass controller
  // ---------------------------------------------------------------

  logic                    chg_ce;
  logic                    chg_we;
  logic [7:0]              chg_port_addr;
  logic                    chg_capture;
  logic                    wk1_ce;
  logic                    wk1_we;
  logic [7:0]              wk1_addr;
  logic                    wk1_capture;
  logic                    wk2_ce;
  logic                    wk2_we;
  logic [7:0]              wk2_addr;
  logic                    pot_ce;
  logic                    pot_we;
  logic [7:0]              pot_port_addr;
  logic                    pot_capture;
  logic                    ring_source_z;
  logic [24:3]             ring_hot;
  logic                    ring_hot_load;
  logic [2:0]              shadow_load;
  logic                    ring_load;
  logic                    ring_rotate;
  logic                    window_shift;
  logic [STEPW-1:0]        window_step;
  logic                    operand_y;
  logic [6:0]              lane_load;
  logic                    select;
  logic [1:0]              select_pass;
  logic [LANES-1:0]        lane_zero;
  logic [STEPW-1:0]        result_step;
  logic                    x_load;
  logic                    y_load;
  logic [3:0]              weight_load;
  logic                    asm_load;
  logic [STEPW-1:0]        asm_step;
  logic                    sum_load;
  logic                    sum_first;
  logic                    send_word;
  logic                    send_own;
  logic                    send_high;
  logic                    turn_mode;
  logic                    take_phase0;
  logic                    take_phase1;

  msm_pass_ctrl #(
    .LANES (LANES)
  ) u_pass_ctrl (
    .clk            (clk),
    .rst            (rst),
    .words_x        (words_x),
    .words_z        (words_z),
    .planes         (planes),
    .columns        (columns),
    .size_y         (size_y),
    .first_row      (first_row),
    .own_plane      (own_plane),
    .own_column     (own_column),
    .mask_x         (mask_x),
    .mask_y         (mask_y),
    .mask_z         (mask_z),
    .hot_x          (hot_x),
    .hot_z          (hot_z),
    .xy_start       (xy_start),
    .turn_start_now (seq_turn_start),
    .turn_start     (turn_start),
    .first          (first),
    .chg_valid_now  (chg_valid),
    .chg_addr_now   (chg_addr),
    .pot_req_now    (pot_req),
    .pot_addr_now   (pot_addr),
    .xy_done        (seq_xy_done),
    .z_done         (seq_z_done),
    .pot_valid      (pot_valid),
    .chg_ce         (chg_ce),
    .chg_we         (chg_we),
    .chg_addr       (chg_port_addr),
    .chg_capture    (chg_capture),
    .wk1_ce         (wk1_ce),
    .wk1_we         (wk1_we),
    .wk1_addr       (wk1_addr),
    .wk1_capture    (wk1_capture),
    .wk2_ce         (wk2_ce),
    .wk2_we         (wk2_we),
    .wk2_addr       (wk2_addr),
    .pot_ce         (pot_ce),
    .pot_we         (pot_we),
    .pot_addr       (pot_port_addr),
    .pot_capture    (pot_capture),
    .ring_source_z  (ring_source_z),
    .ring_hot       (ring_hot),
    .ring_hot_load  (ring_hot_load),
    .shadow_load    (shadow_load),
    .ring_load      (ring_load),
    .ring_rotate    (ring_rotate),
    .window_shift   (window_shift),
    .window_step    (window_step),
    .operand_y      (operand_y),
    .lane_load      (lane_load),
    .select         (select),
    .select_pass    (select_pass),
    .lane_zero      (lane_zero),
    .result_step    (result_step),
    .x_load         (x_load),
    .y_load         (y_load),
    .weight_load    (weight_load),
    .asm_load       (asm_load),
    .asm_step       (asm_step),
    .sum_load       (sum_load),
    .sum_first      (sum_first),
    .send_word      (send_word),
    .send_own       (send_own),
    .send_high      (send_high),
    .turn_mode      (turn_mode),
    .take_phase0    (take_phase0),
    .take_phase1    (take_phase1)
  );

  // ---------------------------------------------------------------
  // Banks and read data registers
  // ---------------------------------------------------------------

  logic [191:0] chg_wdata;
  logic [191:0] chg_rdata;
  logic [191:0] chg_word;
  logic [191:0] wk1_wdata;
  logic [191:0] wk1_rdata;
  logic [191:0] wk1_word;
  logic [191:0] wk2_wdata;
  logic [191:0] wk2_rdata;
  logic [191:0] pot_wdata;
  logic [191:0] pot_rdata;

  // The charge word register loads only with a charge beat
  logic chg_wdata_clk;

  msm_clock_gate u_gate_chg_wdata (
    .clk         (clk),
    .enable      (chg_valid),
    .test_enable (scan_en),
    .gated_clk   (chg_wdata_clk)
  );

  always_ff @(posedge chg_wdata_clk) begin
    chg_wdata <= chg_data;
  end

  msm_bank u_chg (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (chg_ce),
    .we      (chg_we),
    .addr    (chg_port_addr),
    .wdata   (chg_wdata),
    .rdata   (chg_rdata)
  );

  msm_bank u_wk1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wk1_ce),
    .we      (wk1_we),
    .addr    (wk1_addr),
    .wdata   (wk1_wdata),
    .rdata   (wk1_rdata)
  );

  msm_bank u_wk2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (wk2_ce),
    .we      (wk2_we),
    .addr    (wk2_addr),
    .wdata   (wk2_wdata),
    .rdata   (wk2_rdata)
  );

  msm_bank u_pot (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (pot_ce),
    .we      (pot_we),
    .addr    (pot_port_addr),
    .wdata   (pot_wdata),
    .rdata   (pot_rdata)
  );

  logic chg_word_clk;
  logic wk1_word_clk;
  logic pot_word_clk;

  msm_clock_gate u_gate_chg (
    .clk         (clk),
    .enable      (chg_capture),
    .test_enable (scan_en),
    .gated_clk   (chg_word_clk)
  );

  msm_clock_gate u_gate_wk1 (
    .clk         (clk),
    .enable      (wk1_capture),
    .test_enable (scan_en),
    .gated_clk   (wk1_word_clk)
  );

  msm_clock_gate u_gate_pot (
    .clk         (clk),
    .enable      (pot_capture),
    .test_enable (scan_en),
    .gated_clk   (pot_word_clk)
  );

  always_ff @(posedge chg_word_clk) begin
    chg_word <= chg_rdata;
  end

  always_ff @(posedge wk1_word_clk) begin
    wk1_word <= wk1_rdata;
  end

  always_ff @(posedge pot_word_clk) begin
    pot_data <= pot_rdata;
  end

  // ---------------------------------------------------------------
  // Staging
  // ---------------------------------------------------------------

  logic [LANES+9:0][23:0]         ring_tap;
  logic [LANES-1:0][10:0][23:0]   window_tap;

  msm_stage_ring #(
    .LANES (LANES)
  ) u_stage_ring (
    .clk         (clk),
    .scan_en     (scan_en),
    .slice_id    (id),
    .source_z    (ring_source_z),
    .chg_word    (chg_word),
    .wk1_word    (wk1_word),
    .shadow_load (shadow_load),
    .ring_load   (ring_load),
    .ring_rotate (ring_rotate),
    .size_hot    (ring_hot),
    .size_load   (ring_hot_load),
    .tap         (ring_tap)
  );

  msm_y_window #(
    .LANES (LANES)
  ) u_y_window (
    .clk     (clk),
    .scan_en (scan_en),
    .shift   (window_shift),
    .word_in (wk1_word),
    .step    (window_step),
    .tap     (window_tap)
  );

  // ---------------------------------------------------------------
  // Coefficients and lanes
  // ---------------------------------------------------------------

  logic             active_load;
  logic [5:0][17:0] active_digit;
  logic [13:0]      active_bias;
  logic [7:0][2:0]  weight_digit;

  msm_coef_store u_coef_store (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .load         (coef_load),
    .coef         (coef),
    .weight       (weight),
    .select       (select),
    .select_pass  (select_pass),
    .active_load  (active_load),
    .active_digit (active_digit),
    .active_bias  (active_bias),
    .weight_digit (weight_digit)
  );

  logic [LANES-1:0][23:0] result;

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    logic [10:0][23:0] operand;

    assign operand = operand_y ? window_tap[l] : ring_tap[l +: 11];

    msm_fir_lane u_lane (
      .clk        (clk),
      .scan_en    (scan_en),
      .stage_load (lane_load),
      .tap        (operand),
      .set_load   (active_load),
      .set_digit  (active_digit),
      .set_bias   (active_bias),
      .zero       (lane_zero[l]),
      .result     (result[l])
    );
  end

  // ---------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------

  msm_word_asm #(
    .LANES      (LANES),
    .LANE_MAJOR (1'b1)
  ) u_wk2_asm (
    .clk     (clk),
    .scan_en (scan_en),
    .load    (y_load),
    .step    (result_step),
    .value   (result),
    .word    (wk2_wdata)
  );

  msm_weight_acc #(
    .LANES (LANES)
  ) u_weight_acc (
    .clk        (clk),
    .scan_en    (scan_en),
    .stage_load (weight_load),
    .result     (result),
    .digit      (weight_digit),
    .asm_load   (asm_load),
    .asm_step   (asm_step),
    .sum_load   (sum_load),
    .first      (sum_first),
    .pot_old    (pot_data),
    .pot_new    (pot_wdata)
  );

  msm_turn_port #(
    .LANES (LANES)
  ) u_turn_port (
    .clk         (clk),
    .scan_en     (scan_en),
    .slice_id    (id),
    .send_word   (send_word),
    .send_own    (send_own),
    .send_high   (send_high),
    .wk2_rdata   (wk2_rdata),
    .xbar_out    (xbar_out),
    .xbar_in     (xbar_in),
    .turn_mode   (turn_mode),
    .take_phase0 (take_phase0),
    .take_phase1 (take_phase1),
    .x_load      (x_load),
    .x_step      (result_step),
    .x_value     (result),
    .wk1_wdata   (wk1_wdata)
  );

endmodule
