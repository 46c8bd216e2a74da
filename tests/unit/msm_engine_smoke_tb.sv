// ---------------------------------------------------------------------
// msm_engine_smoke_tb.sv: one 24^3 level against a bit-exact reference
// ---------------------------------------------------------------------

`timescale 1ps/1ps

module msm_engine_smoke_tb;

  localparam int N     = 24;
  localparam int WORDS = (N + 7) / 8;

  // Loops run to a variable bound, which keeps Verilator from unrolling
  // the reference.
  int size = N;

  // Clocks and resets -------------------------------------------------

  logic clk      = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n      = 1'b0;
  logic axil_rst_n = 1'b0;

  // Rising edges of axil_clk fall on every second clk edge
  always #333 clk = ~clk;

  initial begin
    #333;
    forever begin
      axil_clk = ~axil_clk;
      #666;
    end
  end

  // Engine ------------------------------------------------------------

  logic [11:0]   awaddr  = '0;
  logic          awvalid = 1'b0;
  logic          awready;
  logic [31:0]   wdata   = '0;
  logic [3:0]    wstrb   = '0;
  logic          wvalid  = 1'b0;
  logic          wready;
  logic [1:0]    bresp;
  logic          bvalid;
  logic          bready  = 1'b0;
  logic [11:0]   araddr  = '0;
  logic          arvalid = 1'b0;
  logic          arready;
  logic [31:0]   rdata;
  logic [1:0]    rresp;
  logic          rvalid;
  logic          rready  = 1'b0;
  logic          irq;
  logic [191:0]  s_tdata  = '0;
  logic          s_tvalid = 1'b0;
  logic          s_tready;
  logic          s_tlast  = 1'b0;
  logic [191:0]  m_tdata;
  logic          m_tvalid;
  logic          m_tready = 1'b1;
  logic          m_tlast;
  logic [35:0]   scan_out;

  msm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .axil_clk       (axil_clk),
    .axil_rst_n     (axil_rst_n),
    .s_axil_awaddr  (awaddr),
    .s_axil_awvalid (awvalid),
    .s_axil_awready (awready),
    .s_axil_wdata   (wdata),
    .s_axil_wstrb   (wstrb),
    .s_axil_wvalid  (wvalid),
    .s_axil_wready  (wready),
    .s_axil_bresp   (bresp),
    .s_axil_bvalid  (bvalid),
    .s_axil_bready  (bready),
    .s_axil_araddr  (araddr),
    .s_axil_arvalid (arvalid),
    .s_axil_arready (arready),
    .s_axil_rdata   (rdata),
    .s_axil_rresp   (rresp),
    .s_axil_rvalid  (rvalid),
    .s_axil_rready  (rready),
    .irq            (irq),
    .s_axis_tdata   (s_tdata),
    .s_axis_tvalid  (s_tvalid),
    .s_axis_tready  (s_tready),
    .s_axis_tlast   (s_tlast),
    .m_axis_tdata   (m_tdata),
    .m_axis_tvalid  (m_tvalid),
    .m_axis_tready  (m_tready),
    .m_axis_tlast   (m_tlast),
    .scan_en        (1'b0),
    .scan_in        (36'd0),
    .scan_out       (scan_out)
  );

  // Bookkeeping -------------------------------------------------------

  int     failures = 0;
  longint cycle    = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic expect_true(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL: %s", what);
    end
  endtask

  // AXI4-Lite ---------------------------------------------------------

  longint write_handshake_cycle;

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data);
    @(negedge axil_clk);
    awaddr  = address;
    wdata   = data;
    wstrb   = 4'hF;
    awvalid = 1'b1;
    wvalid  = 1'b1;
    do @(posedge axil_clk); while (!(awready && wready));
    write_handshake_cycle = cycle;
    #1;
    awvalid = 1'b0;
    wvalid  = 1'b0;
    bready  = 1'b1;
    do @(posedge axil_clk); while (!bvalid);
    expect_true(bresp == 2'd0, $sformatf("write 0x%03x answered %0d", address, bresp));
    #1;
    bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data);
    @(negedge axil_clk);
    araddr  = address;
    arvalid = 1'b1;
    do @(posedge axil_clk); while (!arready);
    #1;
    arvalid = 1'b0;
    rready  = 1'b1;
    do @(posedge axil_clk); while (!rvalid);
    data = rdata;
    #1;
    rready = 1'b0;
  endtask

  // Reference ---------------------------------------------------------

  logic signed [23:0] charge    [N][N][N];   // [z][y][x]
  logic signed [23:0] potential [N][N][N];
  logic signed [11:0] coef      [3][6];
  logic signed [15:0] weight;

  function automatic logic signed [23:0] sat24(input longint value);
    if (value > 64'sd8388607) begin
      return 24'sh7FFFFF;
    end
    if (value < -64'sd8388608) begin
      return 24'sh800000;
    end
    return 24'(value);
  endfunction

  function automatic int wrap(input int index);
    return ((index % N) + N) % N;
  endfunction

  // One pass along axis a of grid[z][y][x]
  task automatic run_pass(input int axis, inout logic signed [23:0] grid [N][N][N]);
    logic signed [23:0] result [N][N][N];
    for (int z = 0; z < size; z++) begin
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          longint sum = 0;
          for (int k = -5; k <= 5; k++) begin
            logic signed [23:0] value;
            int tap = (k < 0) ? -k : k;
            case (axis)
              0:       value = grid[z][y][wrap(x + k)];
              1:       value = grid[z][wrap(y + k)][x];
              default: value = grid[wrap(z + k)][y][x];
            endcase
            sum += longint'(coef[axis][tap]) * longint'(value);
          end
          result[z][y][x] = sat24((sum + 1024) >>> 11);
        end
      end
    end
    grid = result;
  endtask

  task automatic reference();
    potential = charge;
    run_pass(0, potential);
    run_pass(1, potential);
    run_pass(2, potential);
    for (int z = 0; z < size; z++) begin
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          potential[z][y][x] = sat24((longint'(potential[z][y][x]) * longint'(weight) + 1024) >>> 11);
        end
      end
    end
  endtask

  // Potential receiver ------------------------------------------------

  longint first_beat_cycle = -1;
  longint last_beat_cycle  = -1;
  int     beats            = 0;
  int     mismatches       = 0;
  int     gaps             = 0;
  int     tlast_faults     = 0;

  always @(posedge clk) begin
    int x;
    int y;
    int wz;
    if (m_tvalid && m_tready) begin
      x  = beats / (N * WORDS);
      y  = (beats / WORDS) % N;
      wz = beats % WORDS;
      if (first_beat_cycle < 0) begin
        first_beat_cycle = cycle;
      end else if (cycle != last_beat_cycle + 1) begin
        gaps++;
      end
      last_beat_cycle = cycle;
      for (int k = 0; k < 8; k++) begin
        logic [23:0] expected;
        expected = (8*wz + k < N) ? potential[8*wz + k][y][x] : '0;
        if (m_tdata[24*k +: 24] !== expected) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("  x %0d y %0d z %0d: got %06x, expected %06x", x, y, 8*wz + k,
                     m_tdata[24*k +: 24], expected);
          end
        end
      end
      if (m_tlast !== (beats == N * N * WORDS - 1)) begin
        tlast_faults++;
      end
      beats++;
    end
  end

  // Test --------------------------------------------------------------

  initial begin
    logic [31:0] status;
    longint      start_cycle;
    int          seed;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));

    // Smooth kernels with one negative tail tap, and a weight of 1.25
    coef[0] = '{12'sd700, 12'sd520, 12'sd230, 12'sd60, 12'sd10, -12'sd3};
    coef[1] = '{12'sd820, 12'sd480, 12'sd190, 12'sd40, -12'sd6, 12'sd2};
    coef[2] = '{12'sd640, 12'sd540, 12'sd260, 12'sd80, 12'sd12, -12'sd1};
    weight  = 16'sh0A00;
    for (int z = 0; z < size; z++) begin
      for (int y = 0; y < size; y++) begin
        for (int x = 0; x < size; x++) begin
          charge[z][y][x] = 24'($signed(21'($urandom)));
        end
      end
    end
    // A few full-scale points exercise saturation
    charge[0][0][0]   = 24'sh7FFFFF;
    charge[0][0][1]   = 24'sh7FFFFF;
    charge[12][5][17] = 24'sh800000;
    reference();

    // Reset both domains for 16 clk cycles
    repeat (16) @(posedge clk);
    #1;
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;

    // No control output is unknown once both resets have been applied
    @(posedge clk);
    expect_true(!$isunknown({s_tready, m_tvalid, m_tlast, awready, wready, bvalid, arready,
                             rvalid, irq, scan_out}), "control outputs unknown after reset");

    do axil_read(12'h004, status); while (!status[4]);

    axil_write(12'h010, 32'(N * 32'h0001_0101));
    axil_write(12'h014, 32'd1);
    axil_write(12'h020, 32'(weight));
    for (int axis = 0; axis < 3; axis++) begin
      for (int k = 0; k < 6; k++) begin
        axil_write(12'(12'h100 + 12'h20 * axis + 4 * k), 32'(coef[axis][k]));
      end
    end

    // Charge, z-major
    for (int z = 0; z < size; z++) begin
      for (int y = 0; y < size; y++) begin
        for (int w = 0; w < WORDS; w++) begin
          @(negedge clk);
          for (int k = 0; k < 8; k++) begin
            s_tdata[24*k +: 24] = (8*w + k < N) ? charge[z][y][8*w + k] : '0;
          end
          s_tvalid = 1'b1;
          s_tlast  = (z == N - 1) && (y == N - 1) && (w == WORDS - 1);
          do @(posedge clk); while (!s_tready);
        end
      end
    end
    #1;
    s_tvalid = 1'b0;
    s_tlast  = 1'b0;

    axil_read(12'h004, status);
    expect_true(status[2] && !status[3], $sformatf("STATUS after the load 0x%08x", status));

    axil_write(12'h000, 32'd1);
    start_cycle = write_handshake_cycle;

    fork
      begin
        do axil_read(12'h004, status); while (!status[8]);
      end
      begin
        repeat (20000) @(posedge clk);
        $display("FAIL: no DONE within 20000 clk cycles");
        failures++;
      end
    join_any
    disable fork;

    expect_true(beats == N * N * WORDS, $sformatf("%0d beats", beats));
    expect_true(mismatches == 0, $sformatf("%0d potential values differ", mismatches));
    expect_true(gaps == 0, $sformatf("%0d gaps with m_axis_tready high", gaps));
    expect_true(tlast_faults == 0, $sformatf("%0d tlast faults", tlast_faults));
    expect_true(status[1:0] == 2'b00 && status[2] && status[10:9] == 2'b00,
                $sformatf("STATUS after the level 0x%08x", status));

    $display("START to first beat: %0d clk cycles for one term", first_beat_cycle - start_cycle);
    $display("unload: %0d clk cycles for %0d beats", last_beat_cycle - first_beat_cycle + 1, beats);
    if (failures == 0) begin
      $display("smoke: 1 passed, 0 failed");
    end else begin
      $display("smoke: 0 passed, 1 failed");
      $fatal(1, "msm_engine smoke test failed");
    end
    $finish;
  end

endmodule
