// ---------------------------------------------------------------------
// msm_turn_ctrl.sv: step timing of the corner turn
// ---------------------------------------------------------------------

// Step k of a turn captured at edge E reads WK2 at E + 1 + 2k, drives
// phase 0 from E + 2 + 2k and phase 1 from E + 3 + 2k, takes the
// phases from the link at E + 4 + 2k and E + 5 + 2k, and writes WK1
// at E + 6 + 2k. Step 0 is read straight from the command port.
module msm_turn_ctrl (
  input  logic       clk,
  input  logic       rst,
  input  logic       start_now,
  input  logic       start,
  input  logic [1:0] planes,
  input  logic [4:0] rows,
  input  logic [1:0] columns,
  input  logic [2:0] own_plane,
  input  logic [2:0] own_column,

  // Source
  output logic       read_now,
  output logic       read_own,
  output logic [7:0] read_addr,
  output logic       send_word,
  output logic       send_own,
  output logic       send_high,

  // Destination
  output logic       take_phase0,
  output logic       take_phase1,
  output logic       write_own,
  output logic [7:0] write_addr,
  output logic [8:0] written,
  output logic       done
);

  logic [1:0] last_plane;
  logic [4:0] last_row;
  logic [1:0] last_column;
  logic [3:0] plane_owned;
  logic [3:0] column_owned;

  assign plane_owned  = {1'b0, own_plane};
  assign column_owned = {1'b0, own_column};

  assign last_plane  = planes - 2'd1;
  assign last_row    = rows - 5'd1;
  assign last_column = columns - 2'd1;

  // ---------------------------------------------------------------
  // Source steps
  // ---------------------------------------------------------------

  logic       source_active;
  logic       source_phase;
  logic [1:0] source_plane;
  logic [4:0] source_row;
  logic [1:0] source_column;
  logic [1:0] current_plane;
  logic [4:0] current_row;
  logic [1:0] current_column;
  logic       current_last;
  logic       column_end;
  logic       row_end;

  // On start the walk steps from step 0, which the port has read
  assign current_plane  = start ? 2'd0 : source_plane;
  assign current_row    = start ? 5'd0 : source_row;
  assign current_column = start ? 2'd0 : source_column;
  assign column_end     = current_column == last_column;
  assign row_end        = current_row == last_row;
  assign current_last   = column_end && row_end && (current_plane == last_plane);

  always_ff @(posedge clk) begin
    if (rst) begin
      source_active <= 1'b0;
      source_phase  <= 1'b0;
    end else if (start) begin
      source_active <= 1'b1;
      source_phase  <= 1'b1;
    end else if (source_active) begin
      source_phase <= !source_phase;
      if (source_phase && current_last) begin
        source_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start || (source_active && source_phase)) begin
      source_column <= column_end ? 2'd0 : current_column + 2'd1;
      source_row    <= column_end ? (row_end ? 5'd0 : current_row + 5'd1) : current_row;
      source_plane  <= (column_end && row_end) ? current_plane + 2'd1 : current_plane;
    end
  end

  assign read_now  = source_active && source_phase;
  assign read_own  = plane_owned[source_plane];
  assign read_addr = 8'(source_plane) * 8'd72 + 8'(source_row) * 8'd3 + 8'(source_column);

  // ---------------------------------------------------------------
  // Phase flags
  // ---------------------------------------------------------------

  logic read_issued;
  logic read_issued_own;
  logic phase0_in_spine;
  logic phase1_in_spine;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued     <= 1'b0;
      read_issued_own <= 1'b0;
      send_word       <= 1'b0;
      send_own        <= 1'b0;
      send_high       <= 1'b0;
      phase0_in_spine <= 1'b0;
      phase1_in_spine <= 1'b0;
    end else begin
      read_issued     <= start_now || read_now;
      read_issued_own <= start_now ? own_plane[0] : read_own;
      send_word       <= read_issued;
      send_own        <= read_issued_own;
      send_high       <= send_word;
      phase0_in_spine <= send_high;
      phase1_in_spine <= phase0_in_spine;
    end
  end

  assign take_phase0 = phase0_in_spine;
  assign take_phase1 = phase1_in_spine;

  // ---------------------------------------------------------------
  // Destination steps
  // ---------------------------------------------------------------

  logic [1:0] write_plane;
  logic [4:0] write_row;
  logic [1:0] write_column;
  logic       write_column_end;
  logic       write_row_end;
  logic       write_last;

  assign write_column_end = write_column == last_column;
  assign write_row_end    = write_row == last_row;
  assign write_last       = write_column_end && write_row_end && (write_plane == last_plane);

  always_ff @(posedge clk) begin
    if (start) begin
      write_plane  <= 2'd0;
      write_row    <= 5'd0;
      write_column <= 2'd0;
    end else if (take_phase1) begin
      write_column <= write_column_end ? 2'd0 : write_column + 2'd1;
      write_row    <= write_column_end ? (write_row_end ? 5'd0 : write_row + 5'd1) : write_row;
      write_plane  <= (write_column_end && write_row_end) ? write_plane + 2'd1 : write_plane;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      done <= 1'b0;
    end else if (take_phase1 && write_last) begin
      done <= 1'b1;
    end
  end

  assign write_own  = column_owned[write_column];
  assign write_addr = 8'(write_column) * 8'd72 + 8'(write_row) * 8'd3 + 8'(write_plane);
  assign written    = {write_plane, write_row, write_column};

endmodule
