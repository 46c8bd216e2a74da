// ---------------------------------------------------------------------
// msm_stage_ring.sv: row ring register with three-word shadow
// ---------------------------------------------------------------------

// The ring is a circular register of length n that advances by LANES
// each step, so lane l reads tap k at fixed point l + k. Only the
// points that wrap depend on n.
module msm_stage_ring #(
  parameter int LANES = 2
) (
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic [2:0]                slice_id,
  input  logic                      source_z,
  input  logic [7:0][23:0]          chg_word,
  input  logic [7:0][23:0]          wk1_word,
  input  logic [2:0]                shadow_load,
  input  logic                      ring_load,
  input  logic                      ring_rotate,
  input  logic [24:3]               size_hot,
  input  logic                      size_load,
  output logic [LANES+9:0][23:0]    tap
);

  localparam int POINTS = LANES + 10;

  function automatic int wrap(input int point, input int size);
    return ((point % size) + size) % size;
  endfunction

  // ---------------------------------------------------------------
  // Column word into z order
  // ---------------------------------------------------------------

  // Position r of a turned word holds z = (slice_id - r) mod 8. The
  // word is reversed and rotated up by slice_id.
  logic [7:0][23:0] reversed;
  logic [7:0][23:0] rotate_1;
  logic [7:0][23:0] rotate_2;
  logic [7:0][23:0] column;

  for (genvar r = 0; r < 8; r++) begin : g_order
    assign reversed[r] = wk1_word[(8 - r) % 8];
    assign rotate_1[r] = slice_id[0] ? reversed[(r + 7) % 8] : reversed[r];
    assign rotate_2[r] = slice_id[1] ? rotate_1[(r + 6) % 8] : rotate_1[r];
    assign column[r]   = slice_id[2] ? rotate_2[(r + 4) % 8] : rotate_2[r];
  end

  // ---------------------------------------------------------------
  // Shadow
  // ---------------------------------------------------------------

  logic [2:0][7:0][23:0] shadow;
  logic [7:0][23:0]      shadow_in;

  assign shadow_in = source_z ? column : chg_word;

  for (genvar w = 0; w < 3; w++) begin : g_shadow
    logic             shadow_clk;
    logic [7:0][23:0] slot;

    msm_clock_gate u_gate (
      .clk         (clk),
      .enable      (shadow_load[w]),
      .test_enable (scan_en),
      .gated_clk   (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      slot <= shadow_in;
    end

    assign shadow[w] = slot;
  end

  // ---------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------

  logic [23:0][23:0] ring;
  logic [23:0][23:0] ring_next;
  logic [23:0][23:0] shadow_flat;
  logic              ring_clk;

  assign shadow_flat = shadow;

  // Entries at or above n are never read
  for (genvar e = 0; e < 24; e++) begin : g_entry
    always_comb begin
      if (e + LANES < 24) begin
        ring_next[e] = ring[(e + LANES) % 24];
      end else begin
        ring_next[e] = ring[0];
      end
      for (int j = 0; j < LANES; j++) begin
        if ((e + LANES - j >= 3) && (e + LANES - j <= 24)) begin
          if (size_hot[e + LANES - j]) begin
            ring_next[e] = ring[j];
          end
        end
      end
      if (ring_load) begin
        ring_next[e] = shadow_flat[e];
      end
    end
  end

  msm_clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (ring_load || ring_rotate),
    .test_enable (scan_en),
    .gated_clk   (ring_clk)
  );

  always_ff @(posedge ring_clk) begin
    ring <= ring_next;
  end

  // ---------------------------------------------------------------
  // Tap points -5 to LANES + 4
  // ---------------------------------------------------------------

  // Point p reads entry p mod n. The choice is registered for each
  // entry that a point can reach, to keep the size lines off the path.
  function automatic bit reachable(input int point, input int entry);
    for (int n = 3; n <= 24; n++) begin
      if (wrap(point, n) == entry) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  logic select_clk;

  msm_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (size_load),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  for (genvar t = 0; t < POINTS; t++) begin : g_point
    logic [23:0] point_select;

    for (genvar e = 0; e < 24; e++) begin : g_entry
      if (reachable(t - 5, e)) begin : g_reach
        logic choose;

        always_comb begin
          choose = 1'b0;
          for (int n = 3; n <= 24; n++) begin
            if (wrap(t - 5, n) == e) begin
              choose = choose | size_hot[n];
            end
          end
        end

        always_ff @(posedge select_clk) begin
          point_select[e] <= choose;
        end
      end else begin : g_never
        assign point_select[e] = 1'b0;
      end
    end

    always_comb begin
      tap[t] = 24'd0;
      for (int e = 0; e < 24; e++) begin
        tap[t] = tap[t] | (ring[e] & {24{point_select[e]}});
      end
    end
  end

endmodule
