// ---------------------------------------------------------------------
// msm_engine.sv: MSM grid convolution engine, eight slices and spine
// ---------------------------------------------------------------------

module msm_engine (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          axil_clk,
  input  logic          axil_rst_n,
  input  logic [11:0]   s_axil_awaddr,
  input  logic          s_axil_awvalid,
  output logic          s_axil_awready,
  input  logic [31:0]   s_axil_wdata,
  input  logic [3:0]    s_axil_wstrb,
  input  logic          s_axil_wvalid,
  output logic          s_axil_wready,
  output logic [1:0]    s_axil_bresp,
  output logic          s_axil_bvalid,
  input  logic          s_axil_bready,
  input  logic [11:0]   s_axil_araddr,
  input  logic          s_axil_arvalid,
  output logic          s_axil_arready,
  output logic [31:0]   s_axil_rdata,
  output logic [1:0]    s_axil_rresp,
  output logic          s_axil_rvalid,
  input  logic          s_axil_rready,
  output logic          irq,
  input  logic [191:0]  s_axis_tdata,
  input  logic          s_axis_tvalid,
  output logic          s_axis_tready,
  input  logic          s_axis_tlast,
  output logic [191:0]  m_axis_tdata,
  output logic          m_axis_tvalid,
  input  logic          m_axis_tready,
  output logic          m_axis_tlast,
  input  logic          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0]   scan_out
);

  // Resets ------------------------------------------------------------

  logic top_rst_n;
  logic west_rst_n;
  logic east_rst_n;

  msm_reset_pipe u_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .top_rst_n  (top_rst_n),
    .west_rst_n (west_rst_n),
    .east_rst_n (east_rst_n)
  );

  // Register file on axil_clk -----------------------------------------

  logic                        start_pulse;
  logic [4:0]                  grid_nx;
  logic [4:0]                  grid_ny;
  logic [4:0]                  grid_nz;
  logic [2:0]                  reg_terms;
  logic [3:0][15:0]            reg_weight;
  logic [3:0][2:0][5:0][11:0]  reg_coef;
  logic                        busy;
  logic                        unload;
  logic                        ready;
  logic                        loading;
  logic                        charge_valid;
  logic                        done_pulse;
  logic                        start_err_pulse;
  logic                        tlast_err_pulse;

  // Live bits read 0 from the cycle after rst_n is sampled low
  msm_axil_regs u_regs (
    .axil_clk          (axil_clk),
    .axil_rst_n        (axil_rst_n),
    .scan_en           (scan_en),
    .s_axil_awaddr     (s_axil_awaddr),
    .s_axil_awvalid    (s_axil_awvalid),
    .s_axil_awready    (s_axil_awready),
    .s_axil_wdata      (s_axil_wdata),
    .s_axil_wstrb      (s_axil_wstrb),
    .s_axil_wvalid     (s_axil_wvalid),
    .s_axil_wready     (s_axil_wready),
    .s_axil_bresp      (s_axil_bresp),
    .s_axil_bvalid     (s_axil_bvalid),
    .s_axil_bready     (s_axil_bready),
    .s_axil_araddr     (s_axil_araddr),
    .s_axil_arvalid    (s_axil_arvalid),
    .s_axil_arready    (s_axil_arready),
    .s_axil_rdata      (s_axil_rdata),
    .s_axil_rresp      (s_axil_rresp),
    .s_axil_rvalid     (s_axil_rvalid),
    .s_axil_rready     (s_axil_rready),
    .irq               (irq),
    .live_busy         (busy & top_rst_n),
    .live_unload       (unload & top_rst_n),
    .live_charge_valid (charge_valid & top_rst_n),
    .live_loading      (loading & top_rst_n),
    .live_ready        (ready & top_rst_n),
    .done_pulse        (done_pulse),
    .start_err_pulse   (start_err_pulse),
    .tlast_err_pulse   (tlast_err_pulse),
    .start_pulse       (start_pulse),
    .grid_nx           (grid_nx),
    .grid_ny           (grid_ny),
    .grid_nz           (grid_nz),
    .terms             (reg_terms),
    .weight            (reg_weight),
    .coef              (reg_coef)
  );

  // Crossings ---------------------------------------------------------

  logic start_request;
  logic start_error;
  logic done_event;
  logic tlast_error;

  msm_edge_detect u_start_edge (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .level_in (start_pulse),
    .rise     (start_request)
  );

  msm_pulse_stretch u_done_pulse (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (done_event),
    .pulse    (done_pulse)
  );

  msm_pulse_stretch u_start_err_pulse (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (start_error),
    .pulse    (start_err_pulse)
  );

  msm_pulse_stretch u_tlast_err_pulse (
    .clk      (clk),
    .rst_n    (rst_n),
    .event_in (tlast_error),
    .pulse    (tlast_err_pulse)
  );

  // Charge stream -----------------------------------------------------

  logic                 charge_open_next;
  logic                 beat_accept;
  logic                 write_pending;
  logic [4:0]           load_nx;
  logic [4:0]           load_ny;
  logic [4:0]           load_nz;
  logic [7:0]           chg_hit;
  logic [3:0][7:0]      chg_column_addr;
  logic [3:0][191:0]    chg_column_data;

  msm_stream_in u_stream_in (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .rst_pin_n        (rst_n),
    .scan_en          (scan_en),
    .s_axis_tdata     (s_axis_tdata),
    .s_axis_tvalid    (s_axis_tvalid),
    .s_axis_tready    (s_axis_tready),
    .s_axis_tlast     (s_axis_tlast),
    .charge_open_next (charge_open_next),
    .grid_nx          (grid_nx),
    .grid_ny          (grid_ny),
    .grid_nz          (grid_nz),
    .beat_accept      (beat_accept),
    .loading          (loading),
    .charge_valid     (charge_valid),
    .tlast_error      (tlast_error),
    .write_pending    (write_pending),
    .load_nx          (load_nx),
    .load_ny          (load_ny),
    .load_nz          (load_nz),
    .chg_hit          (chg_hit),
    .column_addr      (chg_column_addr),
    .column_data      (chg_column_data)
  );

  // Level configuration -----------------------------------------------

  logic                        latch_config;
  logic [4:0]                  level_nx;
  logic [4:0]                  level_ny;
  logic [4:0]                  level_nz;
  logic [2:0]                  level_terms;
  logic [3:0][15:0]            level_weight;
  logic [3:0][2:0][5:0][11:0]  level_coef;

  msm_level_store u_level_store (
    .clk          (clk),
    .rst_n        (top_rst_n),
    .scan_en      (scan_en),
    .latch        (latch_config),
    .load_nx      (load_nx),
    .load_ny      (load_ny),
    .load_nz      (load_nz),
    .reg_terms    (reg_terms),
    .reg_weight   (reg_weight),
    .reg_coef     (reg_coef),
    .level_nx     (level_nx),
    .level_ny     (level_ny),
    .level_nz     (level_nz),
    .level_terms  (level_terms),
    .level_weight (level_weight),
    .level_coef   (level_coef)
  );

  // Sequencer ---------------------------------------------------------

  logic [7:0]           port_ready;
  logic [7:0]           port_xy_done;
  logic [7:0]           port_z_done;
  logic                 unload_start;
  logic                 unload_done;
  logic                 turn_start;
  logic [1:0][4:0]      cmd_nx;
  logic [1:0][4:0]      cmd_ny;
  logic [1:0][4:0]      cmd_nz;
  logic [1:0][2:0]      cmd_coef_load;
  logic [1:0][71:0]     cmd_coef;
  logic [1:0][15:0]     cmd_weight;
  logic [1:0]           cmd_first;
  logic [1:0]           cmd_xy_start;
  logic [1:0]           cmd_turn_start;

  msm_sequencer u_sequencer (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .start_request    (start_request),
    .beat_accept      (beat_accept),
    .charge_valid     (charge_valid),
    .write_pending    (write_pending),
    .unload_done      (unload_done),
    .slice_ready      (port_ready),
    .slice_xy_done    (port_xy_done),
    .slice_z_done     (port_z_done),
    .latch_config     (latch_config),
    .start_error      (start_error),
    .done_event       (done_event),
    .busy             (busy),
    .unload           (unload),
    .ready            (ready),
    .charge_open_next (charge_open_next),
    .unload_start     (unload_start),
    .level_nx         (level_nx),
    .level_ny         (level_ny),
    .level_nz         (level_nz),
    .level_terms      (level_terms),
    .level_weight     (level_weight),
    .level_coef       (level_coef),
    .turn_start       (turn_start),
    .cmd_nx           (cmd_nx),
    .cmd_ny           (cmd_ny),
    .cmd_nz           (cmd_nz),
    .cmd_coef_load    (cmd_coef_load),
    .cmd_coef         (cmd_coef),
    .cmd_weight       (cmd_weight),
    .cmd_first        (cmd_first),
    .cmd_xy_start     (cmd_xy_start),
    .cmd_turn_start   (cmd_turn_start)
  );

  // Potential stream --------------------------------------------------

  logic [7:0]           pot_hit;
  logic [3:0][7:0]      pot_column_addr;
  logic [7:0]           port_pot_valid;
  logic [7:0][191:0]    port_pot_data;

  msm_stream_out u_stream_out (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .rst_pin_n     (rst_n),
    .scan_en       (scan_en),
    .unload_start  (unload_start),
    .level_nx      (level_nx),
    .level_ny      (level_ny),
    .level_nz      (level_nz),
    .unload_done   (unload_done),
    .pot_hit       (pot_hit),
    .column_addr   (pot_column_addr),
    .pot_valid     (port_pot_valid),
    .pot_data      (port_pot_data),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast)
  );

  // Corner-turn crossbar ----------------------------------------------

  logic [7:0][95:0]     xbar_out;
  logic [7:0][95:0]     xbar_in;

  msm_xbar u_xbar (
    .clk             (clk),
    .rst_n           (top_rst_n),
    .scan_en         (scan_en),
    .turn_start      (turn_start),
    .level_nx        (level_nx),
    .level_ny        (level_ny),
    .level_nz        (level_nz),
    .xbar_from_slice (xbar_out),
    .xbar_to_slice   (xbar_in)
  );

  // Slice ports -------------------------------------------------------

  logic [7:0]           slice_rst_n;
  logic [31:0]          chain_in;
  logic [31:0]          chain_out;
  logic [7:0][4:0]      seq_nx;
  logic [7:0][4:0]      seq_ny;
  logic [7:0][4:0]      seq_nz;
  logic [7:0][2:0]      seq_coef_load;
  logic [7:0][71:0]     seq_coef;
  logic [7:0][15:0]     seq_weight;
  logic [7:0]           seq_first;
  logic [7:0]           seq_xy_start;
  logic [7:0]           seq_turn_start;
  logic [7:0]           chg_valid;
  logic [7:0][7:0]      chg_addr;
  logic [7:0][191:0]    chg_data;
  logic [7:0]           pot_req;
  logic [7:0][7:0]      pot_addr;
  logic [7:0]           seq_ready;
  logic [7:0]           seq_xy_done;
  logic [7:0]           seq_z_done;
  logic [7:0]           pot_valid;
  logic [7:0][191:0]    pot_data;

  // Columns 0 and 1 take the west copies, columns 2 and 3 the east
  msm_slice_port u_port0 (
    .clk            (clk),
    .rst_in_n       (west_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[0]),
    .cmd_ny         (cmd_ny[0]),
    .cmd_nz         (cmd_nz[0]),
    .cmd_coef_load  (cmd_coef_load[0]),
    .cmd_coef       (cmd_coef[0]),
    .cmd_weight     (cmd_weight[0]),
    .cmd_first      (cmd_first[0]),
    .cmd_xy_start   (cmd_xy_start[0]),
    .cmd_turn_start (cmd_turn_start[0]),
    .chg_hit        (chg_hit[0]),
    .chg_addr_in    (chg_column_addr[0]),
    .chg_data_in    (chg_column_data[0]),
    .pot_hit        (pot_hit[0]),
    .pot_addr_in    (pot_column_addr[0]),
    .top_ready      (port_ready[0]),
    .top_xy_done    (port_xy_done[0]),
    .top_z_done     (port_z_done[0]),
    .top_pot_valid  (port_pot_valid[0]),
    .top_pot_data   (port_pot_data[0]),
    .slice_rst_n    (slice_rst_n[0]),
    .seq_nx         (seq_nx[0]),
    .seq_ny         (seq_ny[0]),
    .seq_nz         (seq_nz[0]),
    .seq_coef_load  (seq_coef_load[0]),
    .seq_coef       (seq_coef[0]),
    .seq_weight     (seq_weight[0]),
    .seq_first      (seq_first[0]),
    .seq_xy_start   (seq_xy_start[0]),
    .seq_turn_start (seq_turn_start[0]),
    .chg_valid      (chg_valid[0]),
    .chg_addr       (chg_addr[0]),
    .chg_data       (chg_data[0]),
    .pot_req        (pot_req[0]),
    .pot_addr       (pot_addr[0]),
    .seq_ready      (seq_ready[0]),
    .seq_xy_done    (seq_xy_done[0]),
    .seq_z_done     (seq_z_done[0]),
    .pot_valid      (pot_valid[0]),
    .pot_data       (pot_data[0])
  );

  msm_slice_port u_port1 (
    .clk            (clk),
    .rst_in_n       (west_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[0]),
    .cmd_ny         (cmd_ny[0]),
    .cmd_nz         (cmd_nz[0]),
    .cmd_coef_load  (cmd_coef_load[0]),
    .cmd_coef       (cmd_coef[0]),
    .cmd_weight     (cmd_weight[0]),
    .cmd_first      (cmd_first[0]),
    .cmd_xy_start   (cmd_xy_start[0]),
    .cmd_turn_start (cmd_turn_start[0]),
    .chg_hit        (chg_hit[1]),
    .chg_addr_in    (chg_column_addr[1]),
    .chg_data_in    (chg_column_data[1]),
    .pot_hit        (pot_hit[1]),
    .pot_addr_in    (pot_column_addr[1]),
    .top_ready      (port_ready[1]),
    .top_xy_done    (port_xy_done[1]),
    .top_z_done     (port_z_done[1]),
    .top_pot_valid  (port_pot_valid[1]),
    .top_pot_data   (port_pot_data[1]),
    .slice_rst_n    (slice_rst_n[1]),
    .seq_nx         (seq_nx[1]),
    .seq_ny         (seq_ny[1]),
    .seq_nz         (seq_nz[1]),
    .seq_coef_load  (seq_coef_load[1]),
    .seq_coef       (seq_coef[1]),
    .seq_weight     (seq_weight[1]),
    .seq_first      (seq_first[1]),
    .seq_xy_start   (seq_xy_start[1]),
    .seq_turn_start (seq_turn_start[1]),
    .chg_valid      (chg_valid[1]),
    .chg_addr       (chg_addr[1]),
    .chg_data       (chg_data[1]),
    .pot_req        (pot_req[1]),
    .pot_addr       (pot_addr[1]),
    .seq_ready      (seq_ready[1]),
    .seq_xy_done    (seq_xy_done[1]),
    .seq_z_done     (seq_z_done[1]),
    .pot_valid      (pot_valid[1]),
    .pot_data       (pot_data[1])
  );

  msm_slice_port u_port2 (
    .clk            (clk),
    .rst_in_n       (east_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[1]),
    .cmd_ny         (cmd_ny[1]),
    .cmd_nz         (cmd_nz[1]),
    .cmd_coef_load  (cmd_coef_load[1]),
    .cmd_coef       (cmd_coef[1]),
    .cmd_weight     (cmd_weight[1]),
    .cmd_first      (cmd_first[1]),
    .cmd_xy_start   (cmd_xy_start[1]),
    .cmd_turn_start (cmd_turn_start[1]),
    .chg_hit        (chg_hit[2]),
    .chg_addr_in    (chg_column_addr[2]),
    .chg_data_in    (chg_column_data[2]),
    .pot_hit        (pot_hit[2]),
    .pot_addr_in    (pot_column_addr[2]),
    .top_ready      (port_ready[2]),
    .top_xy_done    (port_xy_done[2]),
    .top_z_done     (port_z_done[2]),
    .top_pot_valid  (port_pot_valid[2]),
    .top_pot_data   (port_pot_data[2]),
    .slice_rst_n    (slice_rst_n[2]),
    .seq_nx         (seq_nx[2]),
    .seq_ny         (seq_ny[2]),
    .seq_nz         (seq_nz[2]),
    .seq_coef_load  (seq_coef_load[2]),
    .seq_coef       (seq_coef[2]),
    .seq_weight     (seq_weight[2]),
    .seq_first      (seq_first[2]),
    .seq_xy_start   (seq_xy_start[2]),
    .seq_turn_start (seq_turn_start[2]),
    .chg_valid      (chg_valid[2]),
    .chg_addr       (chg_addr[2]),
    .chg_data       (chg_data[2]),
    .pot_req        (pot_req[2]),
    .pot_addr       (pot_addr[2]),
    .seq_ready      (seq_ready[2]),
    .seq_xy_done    (seq_xy_done[2]),
    .seq_z_done     (seq_z_done[2]),
    .pot_valid      (pot_valid[2]),
    .pot_data       (pot_data[2])
  );

  msm_slice_port u_port3 (
    .clk            (clk),
    .rst_in_n       (east_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[1]),
    .cmd_ny         (cmd_ny[1]),
    .cmd_nz         (cmd_nz[1]),
    .cmd_coef_load  (cmd_coef_load[1]),
    .cmd_coef       (cmd_coef[1]),
    .cmd_weight     (cmd_weight[1]),
    .cmd_first      (cmd_first[1]),
    .cmd_xy_start   (cmd_xy_start[1]),
    .cmd_turn_start (cmd_turn_start[1]),
    .chg_hit        (chg_hit[3]),
    .chg_addr_in    (chg_column_addr[3]),
    .chg_data_in    (chg_column_data[3]),
    .pot_hit        (pot_hit[3]),
    .pot_addr_in    (pot_column_addr[3]),
    .top_ready      (port_ready[3]),
    .top_xy_done    (port_xy_done[3]),
    .top_z_done     (port_z_done[3]),
    .top_pot_valid  (port_pot_valid[3]),
    .top_pot_data   (port_pot_data[3]),
    .slice_rst_n    (slice_rst_n[3]),
    .seq_nx         (seq_nx[3]),
    .seq_ny         (seq_ny[3]),
    .seq_nz         (seq_nz[3]),
    .seq_coef_load  (seq_coef_load[3]),
    .seq_coef       (seq_coef[3]),
    .seq_weight     (seq_weight[3]),
    .seq_first      (seq_first[3]),
    .seq_xy_start   (seq_xy_start[3]),
    .seq_turn_start (seq_turn_start[3]),
    .chg_valid      (chg_valid[3]),
    .chg_addr       (chg_addr[3]),
    .chg_data       (chg_data[3]),
    .pot_req        (pot_req[3]),
    .pot_addr       (pot_addr[3]),
    .seq_ready      (seq_ready[3]),
    .seq_xy_done    (seq_xy_done[3]),
    .seq_z_done     (seq_z_done[3]),
    .pot_valid      (pot_valid[3]),
    .pot_data       (pot_data[3])
  );

  msm_slice_port u_port4 (
    .clk            (clk),
    .rst_in_n       (west_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[0]),
    .cmd_ny         (cmd_ny[0]),
    .cmd_nz         (cmd_nz[0]),
    .cmd_coef_load  (cmd_coef_load[0]),
    .cmd_coef       (cmd_coef[0]),
    .cmd_weight     (cmd_weight[0]),
    .cmd_first      (cmd_first[0]),
    .cmd_xy_start   (cmd_xy_start[0]),
    .cmd_turn_start (cmd_turn_start[0]),
    .chg_hit        (chg_hit[4]),
    .chg_addr_in    (chg_column_addr[0]),
    .chg_data_in    (chg_column_data[0]),
    .pot_hit        (pot_hit[4]),
    .pot_addr_in    (pot_column_addr[0]),
    .top_ready      (port_ready[4]),
    .top_xy_done    (port_xy_done[4]),
    .top_z_done     (port_z_done[4]),
    .top_pot_valid  (port_pot_valid[4]),
    .top_pot_data   (port_pot_data[4]),
    .slice_rst_n    (slice_rst_n[4]),
    .seq_nx         (seq_nx[4]),
    .seq_ny         (seq_ny[4]),
    .seq_nz         (seq_nz[4]),
    .seq_coef_load  (seq_coef_load[4]),
    .seq_coef       (seq_coef[4]),
    .seq_weight     (seq_weight[4]),
    .seq_first      (seq_first[4]),
    .seq_xy_start   (seq_xy_start[4]),
    .seq_turn_start (seq_turn_start[4]),
    .chg_valid      (chg_valid[4]),
    .chg_addr       (chg_addr[4]),
    .chg_data       (chg_data[4]),
    .pot_req        (pot_req[4]),
    .pot_addr       (pot_addr[4]),
    .seq_ready      (seq_ready[4]),
    .seq_xy_done    (seq_xy_done[4]),
    .seq_z_done     (seq_z_done[4]),
    .pot_valid      (pot_valid[4]),
    .pot_data       (pot_data[4])
  );

  msm_slice_port u_port5 (
    .clk            (clk),
    .rst_in_n       (west_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[0]),
    .cmd_ny         (cmd_ny[0]),
    .cmd_nz         (cmd_nz[0]),
    .cmd_coef_load  (cmd_coef_load[0]),
    .cmd_coef       (cmd_coef[0]),
    .cmd_weight     (cmd_weight[0]),
    .cmd_first      (cmd_first[0]),
    .cmd_xy_start   (cmd_xy_start[0]),
    .cmd_turn_start (cmd_turn_start[0]),
    .chg_hit        (chg_hit[5]),
    .chg_addr_in    (chg_column_addr[1]),
    .chg_data_in    (chg_column_data[1]),
    .pot_hit        (pot_hit[5]),
    .pot_addr_in    (pot_column_addr[1]),
    .top_ready      (port_ready[5]),
    .top_xy_done    (port_xy_done[5]),
    .top_z_done     (port_z_done[5]),
    .top_pot_valid  (port_pot_valid[5]),
    .top_pot_data   (port_pot_data[5]),
    .slice_rst_n    (slice_rst_n[5]),
    .seq_nx         (seq_nx[5]),
    .seq_ny         (seq_ny[5]),
    .seq_nz         (seq_nz[5]),
    .seq_coef_load  (seq_coef_load[5]),
    .seq_coef       (seq_coef[5]),
    .seq_weight     (seq_weight[5]),
    .seq_first      (seq_first[5]),
    .seq_xy_start   (seq_xy_start[5]),
    .seq_turn_start (seq_turn_start[5]),
    .chg_valid      (chg_valid[5]),
    .chg_addr       (chg_addr[5]),
    .chg_data       (chg_data[5]),
    .pot_req        (pot_req[5]),
    .pot_addr       (pot_addr[5]),
    .seq_ready      (seq_ready[5]),
    .seq_xy_done    (seq_xy_done[5]),
    .seq_z_done     (seq_z_done[5]),
    .pot_valid      (pot_valid[5]),
    .pot_data       (pot_data[5])
  );

  msm_slice_port u_port6 (
    .clk            (clk),
    .rst_in_n       (east_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[1]),
    .cmd_ny         (cmd_ny[1]),
    .cmd_nz         (cmd_nz[1]),
    .cmd_coef_load  (cmd_coef_load[1]),
    .cmd_coef       (cmd_coef[1]),
    .cmd_weight     (cmd_weight[1]),
    .cmd_first      (cmd_first[1]),
    .cmd_xy_start   (cmd_xy_start[1]),
    .cmd_turn_start (cmd_turn_start[1]),
    .chg_hit        (chg_hit[6]),
    .chg_addr_in    (chg_column_addr[2]),
    .chg_data_in    (chg_column_data[2]),
    .pot_hit        (pot_hit[6]),
    .pot_addr_in    (pot_column_addr[2]),
    .top_ready      (port_ready[6]),
    .top_xy_done    (port_xy_done[6]),
    .top_z_done     (port_z_done[6]),
    .top_pot_valid  (port_pot_valid[6]),
    .top_pot_data   (port_pot_data[6]),
    .slice_rst_n    (slice_rst_n[6]),
    .seq_nx         (seq_nx[6]),
    .seq_ny         (seq_ny[6]),
    .seq_nz         (seq_nz[6]),
    .seq_coef_load  (seq_coef_load[6]),
    .seq_coef       (seq_coef[6]),
    .seq_weight     (seq_weight[6]),
    .seq_first      (seq_first[6]),
    .seq_xy_start   (seq_xy_start[6]),
    .seq_turn_start (seq_turn_start[6]),
    .chg_valid      (chg_valid[6]),
    .chg_addr       (chg_addr[6]),
    .chg_data       (chg_data[6]),
    .pot_req        (pot_req[6]),
    .pot_addr       (pot_addr[6]),
    .seq_ready      (seq_ready[6]),
    .seq_xy_done    (seq_xy_done[6]),
    .seq_z_done     (seq_z_done[6]),
    .pot_valid      (pot_valid[6]),
    .pot_data       (pot_data[6])
  );

  msm_slice_port u_port7 (
    .clk            (clk),
    .rst_in_n       (east_rst_n),
    .scan_en        (scan_en),
    .cmd_nx         (cmd_nx[1]),
    .cmd_ny         (cmd_ny[1]),
    .cmd_nz         (cmd_nz[1]),
    .cmd_coef_load  (cmd_coef_load[1]),
    .cmd_coef       (cmd_coef[1]),
    .cmd_weight     (cmd_weight[1]),
    .cmd_first      (cmd_first[1]),
    .cmd_xy_start   (cmd_xy_start[1]),
    .cmd_turn_start (cmd_turn_start[1]),
    .chg_hit        (chg_hit[7]),
    .chg_addr_in    (chg_column_addr[3]),
    .chg_data_in    (chg_column_data[3]),
    .pot_hit        (pot_hit[7]),
    .pot_addr_in    (pot_column_addr[3]),
    .top_ready      (port_ready[7]),
    .top_xy_done    (port_xy_done[7]),
    .top_z_done     (port_z_done[7]),
    .top_pot_valid  (port_pot_valid[7]),
    .top_pot_data   (port_pot_data[7]),
    .slice_rst_n    (slice_rst_n[7]),
    .seq_nx         (seq_nx[7]),
    .seq_ny         (seq_ny[7]),
    .seq_nz         (seq_nz[7]),
    .seq_coef_load  (seq_coef_load[7]),
    .seq_coef       (seq_coef[7]),
    .seq_weight     (seq_weight[7]),
    .seq_first      (seq_first[7]),
    .seq_xy_start   (seq_xy_start[7]),
    .seq_turn_start (seq_turn_start[7]),
    .chg_valid      (chg_valid[7]),
    .chg_addr       (chg_addr[7]),
    .chg_data       (chg_data[7]),
    .pot_req        (pot_req[7]),
    .pot_addr       (pot_addr[7]),
    .seq_ready      (seq_ready[7]),
    .seq_xy_done    (seq_xy_done[7]),
    .seq_z_done     (seq_z_done[7]),
    .pot_valid      (pot_valid[7]),
    .pot_data       (pot_data[7])
  );

  // Slices, 0 to 3 in the bottom row and 4 to 7 in the top row

  msm_slice u_slice0 (
    .clk            (clk),
    .rst_n          (slice_rst_n[0]),
    .slice_id       (3'd0),
    .seq_nx         (seq_nx[0]),
    .seq_ny         (seq_ny[0]),
    .seq_nz         (seq_nz[0]),
    .seq_coef_load  (seq_coef_load[0]),
    .seq_coef       (seq_coef[0]),
    .seq_weight     (seq_weight[0]),
    .seq_first      (seq_first[0]),
    .seq_xy_start   (seq_xy_start[0]),
    .seq_turn_start (seq_turn_start[0]),
    .seq_ready      (seq_ready[0]),
    .seq_xy_done    (seq_xy_done[0]),
    .seq_z_done     (seq_z_done[0]),
    .chg_valid      (chg_valid[0]),
    .chg_addr       (chg_addr[0]),
    .chg_data       (chg_data[0]),
    .pot_req        (pot_req[0]),
    .pot_addr       (pot_addr[0]),
    .pot_valid      (pot_valid[0]),
    .pot_data       (pot_data[0]),
    .xbar_out       (xbar_out[0]),
    .xbar_in        (xbar_in[0]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[3:0]),
    .scan_out       (chain_out[3:0])
  );

  msm_slice u_slice1 (
    .clk            (clk),
    .rst_n          (slice_rst_n[1]),
    .slice_id       (3'd1),
    .seq_nx         (seq_nx[1]),
    .seq_ny         (seq_ny[1]),
    .seq_nz         (seq_nz[1]),
    .seq_coef_load  (seq_coef_load[1]),
    .seq_coef       (seq_coef[1]),
    .seq_weight     (seq_weight[1]),
    .seq_first      (seq_first[1]),
    .seq_xy_start   (seq_xy_start[1]),
    .seq_turn_start (seq_turn_start[1]),
    .seq_ready      (seq_ready[1]),
    .seq_xy_done    (seq_xy_done[1]),
    .seq_z_done     (seq_z_done[1]),
    .chg_valid      (chg_valid[1]),
    .chg_addr       (chg_addr[1]),
    .chg_data       (chg_data[1]),
    .pot_req        (pot_req[1]),
    .pot_addr       (pot_addr[1]),
    .pot_valid      (pot_valid[1]),
    .pot_data       (pot_data[1]),
    .xbar_out       (xbar_out[1]),
    .xbar_in        (xbar_in[1]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[7:4]),
    .scan_out       (chain_out[7:4])
  );

  msm_slice u_slice2 (
    .clk            (clk),
    .rst_n          (slice_rst_n[2]),
    .slice_id       (3'd2),
    .seq_nx         (seq_nx[2]),
    .seq_ny         (seq_ny[2]),
    .seq_nz         (seq_nz[2]),
    .seq_coef_load  (seq_coef_load[2]),
    .seq_coef       (seq_coef[2]),
    .seq_weight     (seq_weight[2]),
    .seq_first      (seq_first[2]),
    .seq_xy_start   (seq_xy_start[2]),
    .seq_turn_start (seq_turn_start[2]),
    .seq_ready      (seq_ready[2]),
    .seq_xy_done    (seq_xy_done[2]),
    .seq_z_done     (seq_z_done[2]),
    .chg_valid      (chg_valid[2]),
    .chg_addr       (chg_addr[2]),
    .chg_data       (chg_data[2]),
    .pot_req        (pot_req[2]),
    .pot_addr       (pot_addr[2]),
    .pot_valid      (pot_valid[2]),
    .pot_data       (pot_data[2]),
    .xbar_out       (xbar_out[2]),
    .xbar_in        (xbar_in[2]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[11:8]),
    .scan_out       (chain_out[11:8])
  );

  msm_slice u_slice3 (
    .clk            (clk),
    .rst_n          (slice_rst_n[3]),
    .slice_id       (3'd3),
    .seq_nx         (seq_nx[3]),
    .seq_ny         (seq_ny[3]),
    .seq_nz         (seq_nz[3]),
    .seq_coef_load  (seq_coef_load[3]),
    .seq_coef       (seq_coef[3]),
    .seq_weight     (seq_weight[3]),
    .seq_first      (seq_first[3]),
    .seq_xy_start   (seq_xy_start[3]),
    .seq_turn_start (seq_turn_start[3]),
    .seq_ready      (seq_ready[3]),
    .seq_xy_done    (seq_xy_done[3]),
    .seq_z_done     (seq_z_done[3]),
    .chg_valid      (chg_valid[3]),
    .chg_addr       (chg_addr[3]),
    .chg_data       (chg_data[3]),
    .pot_req        (pot_req[3]),
    .pot_addr       (pot_addr[3]),
    .pot_valid      (pot_valid[3]),
    .pot_data       (pot_data[3]),
    .xbar_out       (xbar_out[3]),
    .xbar_in        (xbar_in[3]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[15:12]),
    .scan_out       (chain_out[15:12])
  );

  msm_slice u_slice4 (
    .clk            (clk),
    .rst_n          (slice_rst_n[4]),
    .slice_id       (3'd4),
    .seq_nx         (seq_nx[4]),
    .seq_ny         (seq_ny[4]),
    .seq_nz         (seq_nz[4]),
    .seq_coef_load  (seq_coef_load[4]),
    .seq_coef       (seq_coef[4]),
    .seq_weight     (seq_weight[4]),
    .seq_first      (seq_first[4]),
    .seq_xy_start   (seq_xy_start[4]),
    .seq_turn_start (seq_turn_start[4]),
    .seq_ready      (seq_ready[4]),
    .seq_xy_done    (seq_xy_done[4]),
    .seq_z_done     (seq_z_done[4]),
    .chg_valid      (chg_valid[4]),
    .chg_addr       (chg_addr[4]),
    .chg_data       (chg_data[4]),
    .pot_req        (pot_req[4]),
    .pot_addr       (pot_addr[4]),
    .pot_valid      (pot_valid[4]),
    .pot_data       (pot_data[4]),
    .xbar_out       (xbar_out[4]),
    .xbar_in        (xbar_in[4]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[19:16]),
    .scan_out       (chain_out[19:16])
  );

  msm_slice u_slice5 (
    .clk            (clk),
    .rst_n          (slice_rst_n[5]),
    .slice_id       (3'd5),
    .seq_nx         (seq_nx[5]),
    .seq_ny         (seq_ny[5]),
    .seq_nz         (seq_nz[5]),
    .seq_coef_load  (seq_coef_load[5]),
    .seq_coef       (seq_coef[5]),
    .seq_weight     (seq_weight[5]),
    .seq_first      (seq_first[5]),
    .seq_xy_start   (seq_xy_start[5]),
    .seq_turn_start (seq_turn_start[5]),
    .seq_ready      (seq_ready[5]),
    .seq_xy_done    (seq_xy_done[5]),
    .seq_z_done     (seq_z_done[5]),
    .chg_valid      (chg_valid[5]),
    .chg_addr       (chg_addr[5]),
    .chg_data       (chg_data[5]),
    .pot_req        (pot_req[5]),
    .pot_addr       (pot_addr[5]),
    .pot_valid      (pot_valid[5]),
    .pot_data       (pot_data[5]),
    .xbar_out       (xbar_out[5]),
    .xbar_in        (xbar_in[5]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[23:20]),
    .scan_out       (chain_out[23:20])
  );

  msm_slice u_slice6 (
    .clk            (clk),
    .rst_n          (slice_rst_n[6]),
    .slice_id       (3'd6),
    .seq_nx         (seq_nx[6]),
    .seq_ny         (seq_ny[6]),
    .seq_nz         (seq_nz[6]),
    .seq_coef_load  (seq_coef_load[6]),
    .seq_coef       (seq_coef[6]),
    .seq_weight     (seq_weight[6]),
    .seq_first      (seq_first[6]),
    .seq_xy_start   (seq_xy_start[6]),
    .seq_turn_start (seq_turn_start[6]),
    .seq_ready      (seq_ready[6]),
    .seq_xy_done    (seq_xy_done[6]),
    .seq_z_done     (seq_z_done[6]),
    .chg_valid      (chg_valid[6]),
    .chg_addr       (chg_addr[6]),
    .chg_data       (chg_data[6]),
    .pot_req        (pot_req[6]),
    .pot_addr       (pot_addr[6]),
    .pot_valid      (pot_valid[6]),
    .pot_data       (pot_data[6]),
    .xbar_out       (xbar_out[6]),
    .xbar_in        (xbar_in[6]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[27:24]),
    .scan_out       (chain_out[27:24])
  );

  msm_slice u_slice7 (
    .clk            (clk),
    .rst_n          (slice_rst_n[7]),
    .slice_id       (3'd7),
    .seq_nx         (seq_nx[7]),
    .seq_ny         (seq_ny[7]),
    .seq_nz         (seq_nz[7]),
    .seq_coef_load  (seq_coef_load[7]),
    .seq_coef       (seq_coef[7]),
    .seq_weight     (seq_weight[7]),
    .seq_first      (seq_first[7]),
    .seq_xy_start   (seq_xy_start[7]),
    .seq_turn_start (seq_turn_start[7]),
    .seq_ready      (seq_ready[7]),
    .seq_xy_done    (seq_xy_done[7]),
    .seq_z_done     (seq_z_done[7]),
    .chg_valid      (chg_valid[7]),
    .chg_addr       (chg_addr[7]),
    .chg_data       (chg_data[7]),
    .pot_req        (pot_req[7]),
    .pot_addr       (pot_addr[7]),
    .pot_valid      (pot_valid[7]),
    .pot_data       (pot_data[7]),
    .xbar_out       (xbar_out[7]),
    .xbar_in        (xbar_in[7]),
    .scan_en        (scan_en),
    .scan_in        (chain_in[31:28]),
    .scan_out       (chain_out[31:28])
  );

  // Top chains are stitched by the flow
  // Scan inputs and outputs are held at 0 in functional operation, so
  // that the long routes between the slices and the east edge carry no
  // functional timing path and do not toggle.
  assign chain_in        = scan_in[31:0] & {32{scan_en}};
  assign scan_out[31:0]  = chain_out & {32{scan_en}};
  assign scan_out[35:32] = '0;

endmodule
