// ---------------------------------------------------------------------
// msm_sequencer.sv: level, term and pass order with barriers
// ---------------------------------------------------------------------

module msm_sequencer (
  input  logic                        clk,
  input  logic                        rst_n,

  // requests and status
  input  logic                        start_request,
  input  logic                        beat_accept,
  input  logic                        charge_valid,
  input  logic                        write_pending,
  input  logic                        unload_done,
  input  logic [7:0]                  slice_ready,
  input  logic [7:0]                  slice_xy_done,
  input  logic [7:0]                  slice_z_done,

  output logic                        latch_config,
  output logic                        start_error,
  output logic                        done_event,
  output logic                        busy,
  output logic                        unload,
  output logic                        ready,
  output logic                        charge_open_next,
  output logic                        unload_start,

  // level configuration
  input  logic [4:0]                  level_nx,
  input  logic [4:0]                  level_ny,
  input  logic [4:0]                  level_nz,
  input  logic [2:0]                  level_terms,
  input  logic [3:0][15:0]            level_weight,
  input  logic [3:0][2:0][5:0][11:0]  level_coef,

  // crossbar launch reference
  output logic                        turn_start,

  // slice commands, west and east copies
  output logic [1:0][4:0]             cmd_nx,
  output logic [1:0][4:0]             cmd_ny,
  output logic [1:0][4:0]             cmd_nz,
  output logic [1:0][2:0]             cmd_coef_load,
  output logic [1:0][71:0]            cmd_coef,
  output logic [1:0][15:0]            cmd_weight,
  output logic [1:0]                  cmd_first,
  output logic [1:0]                  cmd_xy_start,
  output logic [1:0]                  cmd_turn_start
);

  typedef enum logic [3:0] {
    IDLE,
    DRAIN,
    COEF_X,
    COEF_Y,
    COEF_Z,
    XY_START,
    XY_WAIT,
    TURN_START,
    Z_WAIT,
    UNLOAD
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [1:0]  term;
  logic        last_term;
  logic        accept;
  logic        start_check;
  logic        start_q;
  logic        ready_next;
  logic [7:0]  xy_seen;
  logic [7:0]  z_seen;
  logic        all_xy_done;
  logic        all_z_done;

  // START acceptance --------------------------------------------------

  // The charge port registers its beats, so a beat taken at an edge is
  // seen here one cycle later. A START that meets the conditions first
  // closes the port for one cycle (start_q) and is accepted at the next
  // edge only if no beat was taken at the edge that closed it.
  assign start_check  = (state == IDLE) & start_request & ready & charge_valid & ~beat_accept & ~start_q;
  assign accept       = start_q & ~beat_accept;

  // The level store latches on every START that meets the conditions,
  // at the edge where the registers still hold the values written
  // before it. A START refused one cycle later for a beat only reloads
  // the store, which nothing reads before the next accepted START loads
  // it again.
  assign latch_config = start_check;
  assign start_error  = (start_request & ~start_check) | (start_q & beat_accept);
  assign last_term    = (term == 2'(level_terms - 3'd1));

  // State -------------------------------------------------------------

  always_comb begin
    state_next = state;
    case (state)
      IDLE:       if (accept) state_next = DRAIN;
      DRAIN:      if (!write_pending) state_next = COEF_X;
      COEF_X:     state_next = COEF_Y;
      COEF_Y:     state_next = COEF_Z;
      COEF_Z:     state_next = XY_START;
      XY_START:   state_next = XY_WAIT;
      XY_WAIT:    if (all_xy_done) state_next = TURN_START;
      TURN_START: state_next = Z_WAIT;
      Z_WAIT:     if (all_z_done) state_next = last_term ? UNLOAD : COEF_X;
      UNLOAD:     if (unload_done) state_next = IDLE;
      default:    state_next = IDLE;
    endcase
  end

  assign ready_next = &slice_ready;

  // Next state of the charge port's ready register, which stands at the
  // pins in the stream-in unit
  assign charge_open_next = rst_n & ready_next & ~start_check &
                            ((state_next == IDLE) | (state_next == UNLOAD));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      term         <= '0;
      ready        <= 1'b0;
      start_q      <= 1'b0;
      unload_start <= 1'b0;
    end else begin
      state        <= state_next;
      ready        <= ready_next;
      start_q      <= start_check;
      unload_start <= (state == Z_WAIT) & all_z_done & last_term;
      if (state == IDLE) begin
        term <= '0;
      end else if ((state == Z_WAIT) && all_z_done) begin
        term <= term + 2'd1;
      end
    end
  end

  assign busy       = (state != IDLE) & (state != UNLOAD);
  assign unload     = (state == UNLOAD);
  assign done_event = (state == UNLOAD) & unload_done;

  // Barriers ----------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xy_seen     <= '0;
      z_seen      <= '0;
      all_xy_done <= 1'b0;
      all_z_done  <= 1'b0;
    end else begin
      if (state == XY_START) begin
        xy_seen     <= '0;
        all_xy_done <= 1'b0;
      end else begin
        xy_seen     <= xy_seen | slice_xy_done;
        all_xy_done <= &xy_seen;
      end
      if (state == TURN_START) begin
        z_seen     <= '0;
        all_z_done <= 1'b0;
      end else begin
        z_seen     <= z_seen | slice_z_done;
        all_z_done <= &z_seen;
      end
    end
  end

  // Command stage at the spine centre ---------------------------------

  logic [2:0]   coef_load_q;
  logic [71:0]  coef_q;
  logic [15:0]  weight_q;
  logic         first_q;
  logic         xy_start_q;
  logic         turn_start_q;
  logic [1:0]   axis;

  always_comb begin
    case (state)
      COEF_Y:  axis = 2'd1;
      COEF_Z:  axis = 2'd2;
      default: axis = 2'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_load_q  <= '0;
      first_q      <= 1'b0;
      xy_start_q   <= 1'b0;
      turn_start_q <= 1'b0;
    end else begin
      coef_load_q  <= {state == COEF_Z, state == COEF_Y, state == COEF_X};
      first_q      <= (term == 2'd0);
      xy_start_q   <= (state == XY_START);
      turn_start_q <= (state == TURN_START);
    end
  end

  always_ff @(posedge clk) begin
    coef_q   <= level_coef[term][axis];
    weight_q <= level_weight[term];
  end

  assign turn_start = turn_start_q;

  // Spine stage, one copy for each half -------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_coef_load  <= '0;
      cmd_first      <= '0;
      cmd_xy_start   <= '0;
      cmd_turn_start <= '0;
    end else begin
      cmd_coef_load  <= {2{coef_load_q}};
      cmd_first      <= {2{first_q}};
      cmd_xy_start   <= {2{xy_start_q}};
      cmd_turn_start <= {2{turn_start_q}};
    end
  end

  always_ff @(posedge clk) begin
    cmd_nx     <= {2{level_nx}};
    cmd_ny     <= {2{level_ny}};
    cmd_nz     <= {2{level_nz}};
    cmd_coef   <= {2{coef_q}};
    cmd_weight <= {2{weight_q}};
  end

endmodule
