// ---------------------------------------------------------------------
// msm_stream_out.sv: potential gather from the slices to m_axis
// ---------------------------------------------------------------------

module msm_stream_out (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                scan_en,

  input  logic                unload_start,
  input  logic [4:0]          level_nx,
  input  logic [4:0]          level_ny,
  input  logic [4:0]          level_nz,
  output logic                unload_done,

  // requests to the slice ports
  output logic [7:0]          pot_hit,
  output logic [3:0][7:0]     column_addr,

  // words from the slice ports
  input  logic [7:0]          pot_valid,
  input  logic [7:0][191:0]   pot_data,

  output logic [191:0]        m_axis_tdata,
  output logic                m_axis_tvalid,
  input  logic                m_axis_tready,
  output logic                m_axis_tlast
);

  // One credit for each FIFO entry, returned as the word leaves it
  localparam logic [4:0] CREDITS = 5'd16;

  logic [1:0]  words_z;
  logic [4:0]  last_x;
  logic [4:0]  last_y;
  logic [1:0]  last_wz;

  assign words_z = 2'((level_nz + 5'd7) >> 3);

  // Held for the whole level, so the compares below see registers only
  always_ff @(posedge clk) begin
    last_x  <= level_nx - 5'd1;
    last_y  <= level_ny - 5'd1;
    last_wz <= words_z - 2'd1;
  end

  // Request generator -------------------------------------------------

  logic        active_q;
  logic [4:0]  pos_x;
  logic [4:0]  pos_y;
  logic [1:0]  pos_wz;
  logic [4:0]  credit_q;
  logic        issue;
  logic        end_wz;
  logic        end_y;
  logic        end_x;
  logic        fifo_read;

  assign end_wz = (pos_wz == last_wz);
  assign end_y  = (pos_y == last_y);
  assign end_x  = (pos_x == last_x);
  assign issue  = active_q & (credit_q != 5'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      pos_x    <= '0;
      pos_y    <= '0;
      pos_wz   <= '0;
    end else if (unload_start) begin
      active_q <= 1'b1;
      pos_x    <= '0;
      pos_y    <= '0;
      pos_wz   <= '0;
    end else if (issue) begin
      if (end_wz) begin
        pos_wz <= '0;
        if (end_y) begin
          pos_y <= '0;
          if (end_x) begin
            active_q <= 1'b0;
          end else begin
            pos_x <= pos_x + 5'd1;
          end
        end else begin
          pos_y <= pos_y + 5'd1;
        end
      end else begin
        pos_wz <= pos_wz + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= CREDITS;
    end else begin
      credit_q <= credit_q - 5'(issue) + 5'(fifo_read);
    end
  end

  // Request chain -----------------------------------------------------

  // Requests run east to column 3 and back west, and column c takes
  // them at stage 6 - c on the way back (column 3 at stage 3). Every
  // slice then answers in the same cycle counted from the issue, so
  // words arrive in request order at one a cycle.
  logic [6:0]        request_valid;
  logic [6:0][2:0]   request_slice;
  logic [6:1][7:0]   request_addr;
  logic [1:0]        issue_plane;
  logic [4:0]        issue_y;
  logic [1:0]        issue_wz;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= {request_valid[5:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    request_slice[0] <= pos_x[2:0];
    issue_plane      <= pos_x[4:3];
    issue_y          <= pos_y;
    issue_wz         <= pos_wz;
    request_addr[1]  <= 8'(72 * issue_plane) + 8'(3 * issue_y) + 8'(issue_wz);
    for (int stage = 1; stage < 7; stage++) begin
      request_slice[stage] <= request_slice[stage-1];
    end
    for (int stage = 2; stage < 7; stage++) begin
      request_addr[stage] <= request_addr[stage-1];
    end
  end

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column_addr[c] = request_addr[6-c];
    end
    for (int s = 0; s < 8; s++) begin
      pot_hit[s] = request_valid[6 - s % 4] & (request_slice[6 - s % 4] == 3'(s));
    end
  end

  // Gather chain ------------------------------------------------------

  logic [3:0]          gather_valid;
  logic [3:0][191:0]   gather_data;
  logic [3:0]          gather_take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= '0;
    end else begin
      gather_valid <= gather_take;
    end
  end

  // A stage is clocked only when a valid word enters it, and is read
  // only while its valid bit is set
  assign gather_take[3] = pot_valid[3] | pot_valid[7];

  for (genvar c = 0; c < 3; c++) begin : g_take
    assign gather_take[c] = pot_valid[c] | pot_valid[c+4] | gather_valid[c+1];
  end

  for (genvar c = 0; c < 4; c++) begin : g_gather
    logic          stage_clk;
    logic [191:0]  stage_data;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (gather_take[c]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    // Slots are aligned, so at most one word enters a stage in a cycle
    if (c == 3) begin : g_last
      always_ff @(posedge stage_clk) begin
        stage_data <= pot_valid[3] ? pot_data[3] : pot_data[7];
      end
    end else begin : g_inner
      always_ff @(posedge stage_clk) begin
        if (pot_valid[c]) begin
          stage_data <= pot_data[c];
        end else if (pot_valid[c+4]) begin
          stage_data <= pot_data[c+4];
        end else begin
          stage_data <= gather_data[c+1];
        end
      end
    end

    assign gather_data[c] = stage_data;
  end

  // Credit FIFO -------------------------------------------------------

  logic          fifo_empty;
  logic [192:0]  fifo_data;
  logic [4:0]    write_x;
  logic [4:0]    write_y;
  logic [1:0]    write_wz;
  logic          write_end_wz;
  logic          write_end_y;
  logic          write_end_x;
  logic          write_last;

  // Position of the word entering the FIFO, for tlast
  assign write_end_wz = (write_wz == last_wz);
  assign write_end_y  = (write_y == last_y);
  assign write_end_x  = (write_x == last_x);
  assign write_last   = write_end_wz & write_end_y & write_end_x;

  always_ff @(posedge clk) begin
    if (!rst_n || unload_start) begin
      write_x  <= '0;
      write_y  <= '0;
      write_wz <= '0;
    end else if (gather_valid[0]) begin
      if (write_end_wz) begin
        write_wz <= '0;
        if (write_end_y) begin
          write_y <= '0;
          write_x <= write_x + 5'd1;
        end else begin
          write_y <= write_y + 5'd1;
        end
      end else begin
        write_wz <= write_wz + 2'd1;
      end
    end
  end

  msm_fifo #(
    .WIDTH      (193),
    .ADDR_WIDTH (4)
  ) u_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .write      (gather_valid[0]),
    .write_data ({write_last, gather_data[0]}),
    .read       (fifo_read),
    .read_data  (fifo_data),
    .empty      (fifo_empty)
  );

  // Port registers at the pins ---------------------------------------

  // The port register drives m_axis_tdata, tvalid and tlast, and a skid
  // register takes the word that the FIFO gives while the port holds.
  // m_axis_tready then reaches only these registers beside the pins,
  // never the FIFO, its credits or a clock gate's enable.
  logic          port_valid;
  logic          port_last;
  logic [191:0]  port_data;
  logic          port_free;
  logic          skid_valid;
  logic          skid_last;
  logic [191:0]  skid_data;
  logic          skid_clk;
  logic          transfer;

  assign transfer  = port_valid & m_axis_tready;
  assign port_free = ~port_valid | m_axis_tready;
  assign fifo_read = ~fifo_empty & ~skid_valid;

  // The port closes at the first edge that samples rst_n low, as the
  // charge port does
  always_ff @(posedge clk) begin
    if (!rst_pin_n || !rst_n) begin
      port_valid <= 1'b0;
    end else if (port_free) begin
      port_valid <= skid_valid | fifo_read;
    end
  end

  // tlast is known from reset on, as tvalid is
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_last <= 1'b0;
    end else if (port_free) begin
      port_last <= skid_valid ? skid_last : fifo_data[192];
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      port_data <= skid_valid ? skid_data : fifo_data[191:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      unload_done <= 1'b0;
    end else begin
      unload_done <= transfer & port_last;
      if (port_free) begin
        skid_valid <= 1'b0;
      end else if (fifo_read) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // The skid register loads whenever it is empty, so its gate's enable
  // comes from a register
  msm_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (~skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= fifo_data[191:0];
    skid_last <= fifo_data[192];
  end

  assign m_axis_tdata  = port_data;
  assign m_axis_tlast  = port_last;
  assign m_axis_tvalid = port_valid;

endmodule
