// ---------------------------------------------------------------------
// msm_stream_in.sv: charge stream to the owning slices
// ---------------------------------------------------------------------

module msm_stream_in (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                rst_pin_n,
  input  logic                scan_en,

  input  logic [191:0]        s_axis_tdata,
  input  logic                s_axis_tvalid,
  output logic                s_axis_tready,
  input  logic                s_axis_tlast,

  input  logic                charge_open_next,
  input  logic [4:0]          grid_nx,
  input  logic [4:0]          grid_ny,
  input  logic [4:0]          grid_nz,

  output logic                beat_accept,
  output logic                loading,
  output logic                charge_valid,
  output logic                tlast_error,
  output logic                write_pending,
  output logic [4:0]          load_nx,
  output logic [4:0]          load_ny,
  output logic [4:0]          load_nz,

  output logic [7:0]          chg_hit,
  output logic [3:0][7:0]     column_addr,
  output logic [3:0][191:0]   column_data
);

  // Beat position -----------------------------------------------------

  logic [1:0]  pos_w;
  logic [4:0]  pos_y;
  logic [4:0]  pos_z;
  logic [1:0]  last_w;
  logic [4:0]  last_y;
  logic [4:0]  last_z;
  logic        end_w;
  logic        end_y;
  logic        end_z;
  logic        beat_last;

  // The first beat of a load takes GRID. It is never the last, because
  // a grid has at least nine beats.
  assign end_w     = loading ? (pos_w == last_w) : (grid_nx <= 5'd8);
  assign end_y     = loading & (pos_y == last_y);
  assign end_z     = loading & (pos_z == last_z);
  assign beat_last = end_w & end_y & end_z;

  // Port registers at the pins ---------------------------------------

  // Every port of the charge stream meets a register beside its pin, so
  // that no port path reaches the load logic or crosses the spine. The
  // ready register closes at the first edge that samples rst_n low, so
  // that no beat is taken while the load logic is in reset.
  logic          port_ready;
  logic          port_beat;
  logic          port_last;
  logic [191:0]  port_data;

  always_ff @(posedge clk) begin
    port_ready <= charge_open_next & rst_pin_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_beat <= 1'b0;
    end else begin
      port_beat <= s_axis_tvalid & port_ready;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= s_axis_tdata;
    port_last <= s_axis_tlast;
  end

  assign s_axis_tready = port_ready;
  assign beat_accept   = port_beat;
  assign tlast_error   = beat_accept & (port_last != beat_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pos_w        <= '0;
      pos_y        <= '0;
      pos_z        <= '0;
      loading      <= 1'b0;
      charge_valid <= 1'b0;
    end else if (beat_accept) begin
      loading      <= ~beat_last;
      charge_valid <= beat_last;
      if (end_w) begin
        pos_w <= '0;
        if (end_y) begin
          pos_y <= '0;
          if (end_z) begin
            pos_z <= '0;
          end else begin
            pos_z <= pos_z + 5'd1;
          end
        end else begin
          pos_y <= pos_y + 5'd1;
        end
      end else begin
        pos_w <= pos_w + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (beat_accept && !loading) begin
      load_nx <= grid_nx;
      load_ny <= grid_ny;
      load_nz <= grid_nz;
      last_w  <= 2'((grid_nx - 5'd1) >> 3);
      last_y  <= grid_ny - 5'd1;
      last_z  <= grid_nz - 5'd1;
    end
  end

  // Input register at the pins ----------------------------------------

  logic          in_valid;
  logic [191:0]  in_data;
  logic [1:0]    in_w;
  logic [4:0]    in_y;
  logic [4:0]    in_z;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= beat_accept;
    end
  end

  // The charge path is clocked only while beats arrive, since a load
  // takes a small share of a level.
  logic in_clk;

  msm_clock_gate u_in_gate (
    .clk         (clk),
    .enable      (beat_accept),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= port_data;
    in_w    <= pos_w;
    in_y    <= pos_y;
    in_z    <= pos_z;
  end

  // Address and zero fill ---------------------------------------------

  logic [7:0]    in_addr;
  logic [191:0]  in_masked;

  assign in_addr = 8'(72 * in_z[4:3]) + 8'(3 * in_y) + 8'(in_w);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      if (6'({in_w, 3'(k)}) < 6'(load_nx)) begin
        in_masked[24*k +: 24] = in_data[24*k +: 24];
      end else begin
        in_masked[24*k +: 24] = '0;
      end
    end
  end

  // Spine chain, one stage a slice column -----------------------------

  logic [3:0]        column_valid;
  logic [3:0][2:0]   column_slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column_valid <= '0;
    end else begin
      column_valid <= column_take;
    end
  end

  // A stage is clocked only when a valid beat moves into it. Its
  // content is read only while its valid bit is set.
  logic [3:0] column_take;

  assign column_take = {column_valid[2:0], in_valid};

  for (genvar c = 0; c < 4; c++) begin : g_column
    logic          stage_clk;
    logic [2:0]    stage_slice;
    logic [7:0]    stage_addr;
    logic [191:0]  stage_data;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (column_take[c]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk)
    );

    if (c == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        stage_slice <= in_z[2:0];
        stage_addr  <= in_addr;
        stage_data  <= in_masked;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        stage_slice <= column_slice[c-1];
        stage_addr  <= column_addr[c-1];
        stage_data  <= column_data[c-1];
      end
    end

    assign column_slice[c] = stage_slice;
    assign column_addr[c]  = stage_addr;
    assign column_data[c]  = stage_data;
  end

  // Slice s sits in column s mod 4
  always_comb begin
    for (int s = 0; s < 8; s++) begin
      chg_hit[s] = column_valid[s % 4] & (column_slice[s % 4] == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= in_valid | (|column_valid);
    end
  end

endmodule
