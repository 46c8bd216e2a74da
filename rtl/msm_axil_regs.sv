// ---------------------------------------------------------------------
// msm_axil_regs.sv: AXI4-Lite register file and interrupt
// ---------------------------------------------------------------------

module msm_axil_regs (
  input  logic                        axil_clk,
  input  logic                        axil_rst_n,
  input  logic                        scan_en,

  // AXI4-Lite slave
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                 s_axil_awaddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  output logic [1:0]                  s_axil_bresp,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [11:0]                 s_axil_araddr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  output logic                        irq,

  // clk domain, sampled directly
  input  logic                        live_busy,
  input  logic                        live_unload,
  input  logic                        live_charge_valid,
  input  logic                        live_loading,
  input  logic                        live_ready,
  input  logic                        done_pulse,
  input  logic                        start_err_pulse,
  input  logic                        tlast_err_pulse,

  // configuration
  output logic                        start_pulse,
  output logic [4:0]                  grid_nx,
  output logic [4:0]                  grid_ny,
  output logic [4:0]                  grid_nz,
  output logic [2:0]                  terms,
  output logic [3:0][15:0]            weight,
  output logic [3:0][2:0][5:0][11:0]  coef
);

  localparam logic [1:0]  RESP_OKAY   = 2'd0;
  localparam logic [1:0]  RESP_SLVERR = 2'd2;
  localparam logic [31:0] ID_VALUE    = 32'h4D53_4D01;

  localparam logic [9:0]  WORD_CTRL       = 10'h000;
  localparam logic [9:0]  WORD_STATUS     = 10'h001;
  localparam logic [9:0]  WORD_IRQ_ENABLE = 10'h002;
  localparam logic [9:0]  WORD_ID         = 10'h003;
  localparam logic [9:0]  WORD_GRID       = 10'h004;
  localparam logic [9:0]  WORD_TERMS      = 10'h005;
  localparam logic [9:0]  WORD_WEIGHT     = 10'h008;
  localparam logic [9:0]  WORD_COEF       = 10'h040;

  localparam logic [4:0]  SIZE_MIN = 5'd3;
  localparam logic [4:0]  SIZE_MAX = 5'd24;

  // Word address of COEF t a k
  function automatic logic [9:0] coef_word(input int t, input int a, input int k);
    coef_word = WORD_COEF + 10'(24 * t + 8 * a + k);
  endfunction

  logic                        bvalid_q;
  logic [1:0]                  bresp_q;
  logic                        rvalid_q;
  logic [1:0]                  rresp_q;
  logic [31:0]                 rdata_q;

  logic                        irq_enable_q;
  logic                        done_q;
  logic                        start_err_q;
  logic                        tlast_err_q;
  logic                        irq_q;
  logic                        start_q;
  logic [4:0]                  nx_q;
  logic [4:0]                  ny_q;
  logic [4:0]                  nz_q;
  logic [2:0]                  terms_q;
  logic [3:0][15:0]            weight_q;
  logic [3:0][2:0][5:0][11:0]  coef_q;

  // Handshakes --------------------------------------------------------

  // Every output comes from a register, since the port budgets leave no
  // time for a path from an input port to an output port. The readies
  // are raised while a channel is free, address and data are held until
  // both have arrived, and the write takes effect at the next edge.
  logic        aw_ready_q;
  logic        w_ready_q;
  logic        ar_ready_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [9:0]  addr_q;
  logic [20:0] data_q;
  logic [2:0]  strb_q;

  logic aw_fire;
  logic w_fire;
  logic b_fire;
  logic ar_fire;
  logic r_fire;
  logic write_accept;
  logic aw_held_next;
  logic w_held_next;
  logic bvalid_next;
  logic rvalid_next;

  assign aw_fire      = s_axil_awvalid & aw_ready_q;
  assign w_fire       = s_axil_wvalid & w_ready_q;
  assign b_fire       = bvalid_q & s_axil_bready;
  assign ar_fire      = s_axil_arvalid & ar_ready_q;
  assign r_fire       = rvalid_q & s_axil_rready;
  assign write_accept = aw_held_q & w_held_q;

  assign aw_held_next = (aw_held_q | aw_fire) & ~write_accept;
  assign w_held_next  = (w_held_q | w_fire) & ~write_accept;
  assign bvalid_next  = write_accept | (bvalid_q & ~b_fire);
  assign rvalid_next  = ar_fire | (rvalid_q & ~r_fire);

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      aw_ready_q <= 1'b0;
      w_ready_q  <= 1'b0;
      ar_ready_q <= 1'b0;
      aw_held_q  <= 1'b0;
      w_held_q   <= 1'b0;
    end else begin
      aw_ready_q <= ~aw_held_next & ~bvalid_next;
      w_ready_q  <= ~w_held_next & ~bvalid_next;
      ar_ready_q <= ~rvalid_next;
      aw_held_q  <= aw_held_next;
      w_held_q   <= w_held_next;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (aw_fire) begin
      addr_q <= s_axil_awaddr[11:2];
    end
    if (w_fire) begin
      data_q <= s_axil_wdata[20:0];
      strb_q <= s_axil_wstrb[2:0];
    end
  end

  assign s_axil_awready = aw_ready_q;
  assign s_axil_wready  = w_ready_q;
  assign s_axil_arready = ar_ready_q;
  assign s_axil_bvalid  = bvalid_q;
  assign s_axil_bresp   = bresp_q;
  assign s_axil_rvalid  = rvalid_q;
  assign s_axil_rresp   = rresp_q;
  assign s_axil_rdata   = rdata_q;

  // Write decode ------------------------------------------------------

  logic [9:0]  write_word;
  logic        write_coef_hit;
  logic        write_mapped;
  logic [4:0]  new_nx;
  logic [4:0]  new_ny;
  logic [4:0]  new_nz;
  logic [2:0]  new_terms;
  logic        grid_legal;
  logic        terms_legal;
  logic        write_error;

  assign write_word = addr_q;

  always_comb begin
    write_coef_hit = 1'b0;
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < 3; a++) begin
        for (int k = 0; k < 6; k++) begin
          if (write_word == coef_word(t, a, k)) begin
            write_coef_hit = 1'b1;
          end
        end
      end
    end
  end

  assign write_mapped = (write_word <= WORD_TERMS)
                      | (write_word[9:2] == WORD_WEIGHT[9:2])
                      | write_coef_hit;

  assign new_nx    = strb_q[0] ? data_q[4:0]   : nx_q;
  assign new_ny    = strb_q[1] ? data_q[12:8]  : ny_q;
  assign new_nz    = strb_q[2] ? data_q[20:16] : nz_q;
  assign new_terms = strb_q[0] ? data_q[2:0]   : terms_q;

  assign grid_legal  = (new_nx >= SIZE_MIN) & (new_nx <= SIZE_MAX)
                     & (new_ny >= SIZE_MIN) & (new_ny <= SIZE_MAX)
                     & (new_nz >= SIZE_MIN) & (new_nz <= SIZE_MAX);
  assign terms_legal = (new_terms >= 3'd1) & (new_terms <= 3'd4);

  assign write_error = ~write_mapped
                     | ((write_word == WORD_GRID) & ~grid_legal)
                     | ((write_word == WORD_TERMS) & ~terms_legal);

  // Write response ----------------------------------------------------

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      bvalid_q <= 1'b0;
      bresp_q  <= RESP_OKAY;
    end else begin
      bvalid_q <= bvalid_next;
      if (write_accept) begin
        bresp_q <= write_error ? RESP_SLVERR : RESP_OKAY;
      end
    end
  end

  // Control and status ------------------------------------------------

  logic write_ctrl;
  logic write_status;
  logic write_irq_enable;

  assign write_ctrl       = write_accept & (write_word == WORD_CTRL) & strb_q[0];
  assign write_status     = write_accept & (write_word == WORD_STATUS) & strb_q[1];
  assign write_irq_enable = write_accept & (write_word == WORD_IRQ_ENABLE) & strb_q[0];

  // A clear and an event in the same cycle leave the sticky bit set
  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      start_q      <= 1'b0;
      irq_enable_q <= 1'b0;
      done_q       <= 1'b0;
      start_err_q  <= 1'b0;
      tlast_err_q  <= 1'b0;
      irq_q        <= 1'b0;
    end else begin
      start_q     <= write_ctrl & data_q[0];
      done_q      <= (done_q & ~(write_status & data_q[8])) | done_pulse;
      start_err_q <= (start_err_q & ~(write_status & data_q[9])) | start_err_pulse;
      tlast_err_q <= (tlast_err_q & ~(write_status & data_q[10])) | tlast_err_pulse;
      irq_q       <= done_q & irq_enable_q;
      if (write_irq_enable) begin
        irq_enable_q <= data_q[0];
      end
    end
  end

  // Configuration -----------------------------------------------------

  // The configuration registers are clocked only for a write or a reset
  logic config_clk;

  msm_clock_gate u_config_gate (
    .clk         (axil_clk),
    .enable      (write_accept | ~axil_rst_n),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (!axil_rst_n) begin
      nx_q     <= 5'd24;
      ny_q     <= 5'd24;
      nz_q     <= 5'd24;
      terms_q  <= 3'd1;
      weight_q <= {4{16'h0800}};
      coef_q   <= '0;
    end else if (write_accept) begin
      if ((write_word == WORD_GRID) && grid_legal) begin
        nx_q <= new_nx;
        ny_q <= new_ny;
        nz_q <= new_nz;
      end
      if ((write_word == WORD_TERMS) && terms_legal) begin
        terms_q <= new_terms;
      end
      for (int t = 0; t < 4; t++) begin
        if (write_word == WORD_WEIGHT + 10'(t)) begin
          if (strb_q[0]) weight_q[t][7:0]  <= data_q[7:0];
          if (strb_q[1]) weight_q[t][15:8] <= data_q[15:8];
        end
        for (int a = 0; a < 3; a++) begin
          for (int k = 0; k < 6; k++) begin
            if (write_word == coef_word(t, a, k)) begin
              if (strb_q[0]) coef_q[t][a][k][7:0]  <= data_q[7:0];
              if (strb_q[1]) coef_q[t][a][k][11:8] <= data_q[11:8];
            end
          end
        end
      end
    end
  end

  // Read --------------------------------------------------------------

  logic [9:0]  read_word;
  logic [31:0] read_value;
  logic        read_mapped;

  assign read_word = s_axil_araddr[11:2];

  always_comb begin
    read_value  = '0;
    read_mapped = 1'b1;
    case (read_word)
      WORD_CTRL:       read_value = '0;
      WORD_STATUS:     read_value = {21'd0, tlast_err_q, start_err_q, done_q, 3'd0,
                                     live_ready, live_loading, live_charge_valid,
                                     live_unload, live_busy};
      WORD_IRQ_ENABLE: read_value = {31'd0, irq_enable_q};
      WORD_ID:         read_value = ID_VALUE;
      WORD_GRID:       read_value = {11'd0, nz_q, 3'd0, ny_q, 3'd0, nx_q};
      WORD_TERMS:      read_value = {29'd0, terms_q};
      default:         read_mapped = 1'b0;
    endcase
    for (int t = 0; t < 4; t++) begin
      if (read_word == WORD_WEIGHT + 10'(t)) begin
        read_value  = {16'd0, weight_q[t]};
        read_mapped = 1'b1;
      end
      for (int a = 0; a < 3; a++) begin
        for (int k = 0; k < 6; k++) begin
          if (read_word == coef_word(t, a, k)) begin
            read_value  = {20'd0, coef_q[t][a][k]};
            read_mapped = 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge axil_clk) begin
    if (!axil_rst_n) begin
      rvalid_q <= 1'b0;
      rresp_q  <= RESP_OKAY;
      rdata_q  <= '0;
    end else begin
      rvalid_q <= rvalid_next;
      if (ar_fire) begin
        rresp_q <= read_mapped ? RESP_OKAY : RESP_SLVERR;
        rdata_q <= read_value;
      end
    end
  end

  // Outputs -----------------------------------------------------------

  assign irq         = irq_q;
  assign start_pulse = start_q;
  assign grid_nx     = nx_q;
  assign grid_ny     = ny_q;
  assign grid_nz     = nz_q;
  assign terms       = terms_q;
  assign weight      = weight_q;
  assign coef        = coef_q;

endmodule
