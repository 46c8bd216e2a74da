// ---------------------------------------------------------------------
// msm_slice_tb.sv: eight slices with a crossbar against a reference
// ---------------------------------------------------------------------

module msm_slice_tb #(
  parameter int LANES = 2
);

  // The term budget holds at two lanes
  localparam int TERM_BUDGET = 3200;

  // ---------------------------------------------------------------
  // Clock and harness registers, as the top drives them
  // ---------------------------------------------------------------

  logic clk = 1'b0;

  always #1 clk = ~clk;

  logic                rst_n;
  logic [4:0]          seq_nx;
  logic [4:0]          seq_ny;
  logic [4:0]          seq_nz;
  logic [2:0]          seq_coef_load;
  logic [71:0]         seq_coef;
  logic [15:0]         seq_weight;
  logic                seq_first;
  logic                seq_xy_start;
  logic                seq_turn_start;
  logic [7:0]          chg_valid;
  logic [7:0][7:0]     chg_addr;
  logic [7:0][191:0]   chg_data;
  logic [7:0]          pot_req;
  logic [7:0][7:0]     pot_addr;
  logic                scan_en;

  logic [7:0]          seq_ready;
  logic [7:0]          seq_xy_done;
  logic [7:0]          seq_z_done;
  logic [7:0]          pot_valid;
  logic [7:0][191:0]   pot_data;
  logic [7:0][95:0]    xbar_out;
  logic [7:0][95:0]    xbar_in;
  logic [7:0][3:0]     scan_out;

  initial begin
    rst_n          = 1'b0;
    seq_nx         = 5'd24;
    seq_ny         = 5'd24;
    seq_nz         = 5'd24;
    seq_coef_load  = 3'b000;
    seq_coef       = '0;
    seq_weight     = '0;
    seq_first      = 1'b0;
    seq_xy_start   = 1'b0;
    seq_turn_start = 1'b0;
    chg_valid      = '0;
    chg_addr       = '0;
    chg_data       = '0;
    pot_req        = '0;
    pot_addr       = '0;
    scan_en        = 1'b0;
  end

  for (genvar s = 0; s < 8; s++) begin : g_slice
    msm_slice #(
      .LANES (LANES)
    ) u_slice (
      .clk            (clk),
      .rst_n          (rst_n),
      .slice_id       (3'(s)),
      .seq_nx         (seq_nx),
      .seq_ny         (seq_ny),
      .seq_nz         (seq_nz),
      .seq_coef_load  (seq_coef_load),
      .seq_coef       (seq_coef),
      .seq_weight     (seq_weight),
      .seq_first      (seq_first),
      .seq_xy_start   (seq_xy_start),
      .seq_turn_start (seq_turn_start),
      .seq_ready      (seq_ready[s]),
      .seq_xy_done    (seq_xy_done[s]),
      .seq_z_done     (seq_z_done[s]),
      .chg_valid      (chg_valid[s]),
      .chg_addr       (chg_addr[s]),
      .chg_data       (chg_data[s]),
      .pot_req        (pot_req[s]),
      .pot_addr       (pot_addr[s]),
      .pot_valid      (pot_valid[s]),
      .pot_data       (pot_data[s]),
      .xbar_out       (xbar_out[s]),
      .xbar_in        (xbar_in[s]),
      .scan_en        (scan_en),
      .scan_in        (4'b0000),
      .scan_out       (scan_out[s])
    );
  end

  // ---------------------------------------------------------------
  // Crossbar: one spine register, select from the edges since launch
  // ---------------------------------------------------------------

  logic [7:0][95:0] spine;
  logic             spine_phase;

  // Phase 0 of step k is taken at edge E + 3 + 2k, four edges after
  // the launch of seq_turn_start
  always @(posedge clk) begin
    for (int t = 0; t < 8; t++) begin
      for (int i = 0; i < 4; i++) begin
        spine[t][24*i +: 24] <= xbar_out[(t - i - 4 * int'(spine_phase) + 16) % 8][24*i +: 24];
      end
    end
    spine_phase <= seq_turn_start ? 1'b0 : !spine_phase;
  end

  assign xbar_in = spine;

  // ---------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------

  int nx;
  int ny;
  int nz;
  int terms;
  int charge [24][24][24];
  int after_y [24][24][24];
  int potential [24][24][24];
  int coef_set [4][3][6];
  int weight_of [4];

  // Saturations seen by the reference, to show the case reaches them
  int clipped_pass;
  int clipped_weight;
  int clipped_sum;

  function automatic int sat24(input longint value);
    if (value > 64'sd8388607) begin
      return 8388607;
    end
    if (value < -64'sd8388608) begin
      return -8388608;
    end
    return int'(value);
  endfunction

  function automatic bit clips(input longint value);
    return (value > 64'sd8388607) || (value < -64'sd8388608);
  endfunction

  function automatic int wrap(input int index, input int size);
    return ((index % size) + size) % size;
  endfunction

  task automatic reference_term(input int t);
    int a [24][24][24];
    int b [24][24][24];
    int c [24][24][24];
    longint s;
    for (int z = 0; z < nz; z++) begin
      for (int y = 0; y < ny; y++) begin
        for (int x = 0; x < nx; x++) begin
          s = 0;
          for (int k = -5; k <= 5; k++) begin
            s += longint'(coef_set[t][0][k < 0 ? -k : k]) * longint'(charge[z][y][wrap(x + k, nx)]);
          end
          a[z][y][x] = sat24((s + 1024) >>> 11);
          clipped_pass += int'(clips((s + 1024) >>> 11));
        end
      end
    end
    for (int z = 0; z < nz; z++) begin
      for (int y = 0; y < ny; y++) begin
        for (int x = 0; x < nx; x++) begin
          s = 0;
          for (int k = -5; k <= 5; k++) begin
            s += longint'(coef_set[t][1][k < 0 ? -k : k]) * longint'(a[z][wrap(y + k, ny)][x]);
          end
          b[z][y][x] = sat24((s + 1024) >>> 11);
          clipped_pass += int'(clips((s + 1024) >>> 11));
          after_y[z][y][x] = b[z][y][x];
        end
      end
    end
    for (int z = 0; z < nz; z++) begin
      for (int y = 0; y < ny; y++) begin
        for (int x = 0; x < nx; x++) begin
          s = 0;
          for (int k = -5; k <= 5; k++) begin
            s += longint'(coef_set[t][2][k < 0 ? -k : k]) * longint'(b[wrap(z + k, nz)][y][x]);
          end
          c[z][y][x] = sat24((s + 1024) >>> 11);
          clipped_pass += int'(clips((s + 1024) >>> 11));
          s = longint'(c[z][y][x]) * longint'(weight_of[t]);
          clipped_weight += int'(clips((s + 1024) >>> 11));
          s = sat24((s + 1024) >>> 11);
          if (t == 0) begin
            potential[z][y][x] = int'(s);
          end else begin
            clipped_sum += int'(clips(longint'(potential[z][y][x]) + s));
            potential[z][y][x] = sat24(longint'(potential[z][y][x]) + s);
          end
        end
      end
    end
  endtask

  // ---------------------------------------------------------------
  // Stimulus values
  // ---------------------------------------------------------------

  localparam int MODE_TYPICAL = 0;
  localparam int MODE_FULL    = 1;
  localparam int MODE_EXTREME = 2;

  function automatic int random_range(input int low, input int high);
    return low + int'($urandom % 32'(high - low + 1));
  endfunction

  function automatic int pick_extreme(input int low, input int high);
    case ($urandom % 5)
      0: return low;
      1: return high;
      2: return 0;
      3: return -1;
      default: return random_range(low, high);
    endcase
  endfunction

  task automatic make_level(input int mode);
    for (int z = 0; z < 24; z++) begin
      for (int y = 0; y < 24; y++) begin
        for (int x = 0; x < 24; x++) begin
          case (mode)
            MODE_TYPICAL: charge[z][y][x] = random_range(-(1 << 20), 1 << 20);
            MODE_FULL:    charge[z][y][x] = random_range(-8388608, 8388607);
            default:      charge[z][y][x] = pick_extreme(-8388608, 8388607);
          endcase
        end
      end
    end
    for (int t = 0; t < 4; t++) begin
      for (int a = 0; a < 3; a++) begin
        for (int k = 0; k < 6; k++) begin
          case (mode)
            MODE_TYPICAL: coef_set[t][a][k] = random_range(-500, 900);
            MODE_FULL:    coef_set[t][a][k] = random_range(-2048, 2047);
            default:      coef_set[t][a][k] = pick_extreme(-2048, 2047);
          endcase
        end
      end
      case (mode)
        MODE_TYPICAL: weight_of[t] = random_range(-8192, 8192);
        MODE_FULL:    weight_of[t] = random_range(-32768, 32767);
        default:      weight_of[t] = pick_extreme(-32768, 32767);
      endcase
    end
  endtask

  // ---------------------------------------------------------------
  // Port timing checks
  // ---------------------------------------------------------------

  int unsigned edge_no = 0;
  int unsigned turn_launch_edge = 0;
  logic        turn_checking = 1'b0;
  int          errors = 0;

  always @(posedge clk) begin
    edge_no <= edge_no + 1;
  end

  // The launch edge is one before the edge that samples the command
  always @(posedge clk) begin
    if (seq_turn_start) begin
      turn_launch_edge <= edge_no - 1;
    end
  end

  // Cycles from seq_xy_start at the slices to the last seq_z_done
  int unsigned xy_edge = 0;
  int          term_cycles = 0;
  logic [7:0]  z_seen = '0;

  always @(posedge clk) begin
    if (seq_xy_start) begin
      xy_edge <= edge_no;
      z_seen  <= '0;
    end else if (seq_z_done != 8'h00) begin
      z_seen <= z_seen | seq_z_done;
      if ((z_seen | seq_z_done) == 8'hff) begin
        term_cycles <= int'(edge_no - xy_edge);
      end
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_check
    logic       chg_seen;
    logic [2:0] pot_seen;

    always @(posedge clk) begin
      // CHG written at E + 1: the port register holds the write
      // during the cycle after the slice took chg_valid
      chg_seen <= chg_valid[s];
      if ((g_slice[s].u_slice.u_chg.ce && g_slice[s].u_slice.u_chg.we) != (chg_seen && rst_n)) begin
        $display("ERROR: slice %0d CHG write timing at edge %0d", s, edge_no);
        errors++;
      end

      // pot_valid from E + 2
      pot_seen <= {pot_seen[1:0], pot_req[s]};
      if (pot_valid[s] != (pot_seen[2] && rst_n)) begin
        $display("ERROR: slice %0d pot_valid timing at edge %0d", s, edge_no);
        errors++;
      end
    end

    // Turn: WK2 read at E + 1 + 2k, xbar_out phases from E + 2 + 2k
    // and E + 3 + 2k, WK1 write at E + 6 + 2k, with E one edge after
    // the launch
    always @(posedge clk) begin
      int m;
      int k;
      int steps;
      int plane;
      int row;
      int column;
      logic expect_read;
      logic expect_write;
      logic [95:0] expect_link;
      m     = int'(edge_no - turn_launch_edge);
      steps = ((nz + 7) / 8) * ny * ((nx + 7) / 8);
      if (turn_checking && m >= 2 && m <= 2 * steps + 8) begin
        expect_read  = 1'b0;
        expect_write = 1'b0;
        expect_link  = '0;
        if (m % 2 == 0 && (m - 2) / 2 < steps) begin
          k      = (m - 2) / 2;
          plane  = k / (((nx + 7) / 8) * ny);
          expect_read = s + 8 * plane < nz;
        end
        if (m >= 4 && (m - 4) / 2 < steps) begin
          k      = (m - 4) / 2;
          column = k % ((nx + 7) / 8);
          row    = (k / ((nx + 7) / 8)) % ny;
          plane  = k / (((nx + 7) / 8) * ny);
          for (int i = 0; i < 4; i++) begin
            int x;
            int z;
            x = 8 * column + (s + i + 4 * (m % 2)) % 8;
            z = s + 8 * plane;
            if (x < nx && z < nz) begin
              expect_link[24*i +: 24] = 24'(after_y[z][row][x]);
            end
          end
        end
        if (m >= 7 && m % 2 == 1 && (m - 7) / 2 < steps) begin
          k      = (m - 7) / 2;
          column = k % ((nx + 7) / 8);
          expect_write = s + 8 * column < nx;
        end
        if ((g_slice[s].u_slice.u_wk2.ce && !g_slice[s].u_slice.u_wk2.we) != expect_read) begin
          $display("ERROR: slice %0d WK2 turn read timing at E+%0d", s, m - 1);
          errors++;
        end
        if (xbar_out[s] != expect_link) begin
          $display("ERROR: slice %0d xbar_out at E+%0d: %h, expected %h", s, m - 1, xbar_out[s], expect_link);
          errors++;
        end
        if ((g_slice[s].u_slice.u_wk1.ce && g_slice[s].u_slice.u_wk1.we) != expect_write) begin
          $display("ERROR: slice %0d WK1 turn write timing at E+%0d", s, m - 1);
          errors++;
        end
      end
    end
  end

  // ---------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------

  // Stimulus changes half a cycle after the edge. The banks and the
  // charge word register are clocked through latch-based gates, and a
  // cycle-based simulator can pass an input driven at the edge itself
  // to them at that same edge.
  task automatic next_edge();
    @(posedge clk);
    #0.5;
  endtask

  task automatic wait_ready();
    do begin
      next_edge();
    end while (seq_ready != 8'hff);
  endtask

  task automatic apply_reset(input int cycles);
    next_edge();
    rst_n <= 1'b0;
    repeat (cycles) next_edge();
    rst_n <= 1'b1;
    wait_ready();
  endtask

  task automatic load_charge();
    for (int j = 0; j < 3; j++) begin
      for (int y = 0; y < ny; y++) begin
        for (int w = 0; w < (nx + 7) / 8; w++) begin
          next_edge();
          for (int s = 0; s < 8; s++) begin
            logic [191:0] word;
            word = '0;
            for (int k = 0; k < 8; k++) begin
              if (8 * w + k < nx && s + 8 * j < nz) begin
                word[24*k +: 24] = 24'(charge[s + 8 * j][y][8 * w + k]);
              end
            end
            chg_valid[s] <= s + 8 * j < nz;
            chg_addr[s]  <= 8'(72 * j + 3 * y + w);
            chg_data[s]  <= word;
          end
        end
      end
    end
    next_edge();
    chg_valid <= '0;
  endtask

  task automatic run_term(input int t, output int cycles);
    logic [7:0] seen;
    for (int a = 0; a < 3; a++) begin
      next_edge();
      seq_coef_load <= 3'b001 << a;
      for (int k = 0; k < 6; k++) begin
        seq_coef[12*k +: 12] <= 12'(coef_set[t][a][k]);
      end
      seq_weight <= 16'(weight_of[t]);
    end
    next_edge();
    seq_coef_load <= 3'b000;
    seq_xy_start  <= 1'b1;
    next_edge();
    seq_xy_start <= 1'b0;
    seen = '0;
    while (seen != 8'hff) begin
      next_edge();
      seen = seen | seq_xy_done;
    end
    seq_turn_start <= 1'b1;
    seq_first      <= t == 0;
    turn_checking  <= 1'b1;
    next_edge();
    seq_turn_start <= 1'b0;
    seen = '0;
    while (seen != 8'hff) begin
      next_edge();
      seen = seen | seq_z_done;
    end
    next_edge();
    cycles = term_cycles;
    turn_checking <= 1'b0;
  endtask

  // Column words in WK1 after the turn, in link order: position r
  // of slice t holds z = 8j + (t - r) mod 8
  function automatic logic [191:0] wk1_word(input int s, input int addr);
    logic [191:0] word;
    case (s)
      0: word = {g_slice[0].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[0].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[0].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      1: word = {g_slice[1].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[1].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[1].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      2: word = {g_slice[2].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[2].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[2].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      3: word = {g_slice[3].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[3].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[3].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      4: word = {g_slice[4].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[4].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[4].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      5: word = {g_slice[5].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[5].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[5].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      6: word = {g_slice[6].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[6].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[6].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
      default: word = {g_slice[7].u_slice.u_wk1.g_ram[2].u_ram.u_ram.mem[addr], g_slice[7].u_slice.u_wk1.g_ram[1].u_ram.u_ram.mem[addr], g_slice[7].u_slice.u_wk1.g_ram[0].u_ram.u_ram.mem[addr]};
    endcase
    return word;
  endfunction

  task automatic check_turned(input string name);
    int bad;
    bad = 0;
    for (int s = 0; s < 8; s++) begin
      for (int c = 0; c < 3; c++) begin
        if (s + 8 * c < nx) begin
          for (int y = 0; y < ny; y++) begin
            for (int j = 0; j < (nz + 7) / 8; j++) begin
              logic [191:0] word;
              word = wk1_word(s, 72 * c + 3 * y + j);
              for (int r = 0; r < 8; r++) begin
                int z;
                int want;
                z    = 8 * j + (s - r + 8) % 8;
                want = z < nz ? after_y[z][y][s + 8 * c] : 0;
                if (int'($signed(word[24*r +: 24])) != want) begin
                  bad++;
                  if (bad <= 4) begin
                    $display("ERROR: %s turned word slice %0d column %0d row %0d word %0d position %0d: %0d, expected %0d",
                             name, s, c, y, j, r, $signed(word[24*r +: 24]), want);
                  end
                end
              end
            end
          end
        end
      end
    end
    errors += bad;
  endtask

  // Potential words in arrival order
  int got_queue [8][$];

  always @(posedge clk) begin
    for (int s = 0; s < 8; s++) begin
      if (pot_valid[s]) begin
        for (int k = 0; k < 8; k++) begin
          got_queue[s].push_back(int'($signed(pot_data[s][24*k +: 24])));
        end
      end
    end
  end

  task automatic check_potential(input string name);
    int expect_queue [8][$];
    int count;
    int mismatches;
    int got;
    int want;
    mismatches = 0;
    count = 0;
    for (int s = 0; s < 8; s++) begin
      expect_queue[s].delete();
      got_queue[s].delete();
    end
    for (int c = 0; c < 3; c++) begin
      for (int y = 0; y < ny; y++) begin
        for (int wz = 0; wz < (nz + 7) / 8; wz++) begin
          next_edge();
          for (int s = 0; s < 8; s++) begin
            pot_req[s]  <= s + 8 * c < nx;
            pot_addr[s] <= 8'(72 * c + 3 * y + wz);
            if (s + 8 * c < nx) begin
              for (int k = 0; k < 8; k++) begin
                if (8 * wz + k < nz) begin
                  expect_queue[s].push_back(potential[8 * wz + k][y][s + 8 * c]);
                end else begin
                  expect_queue[s].push_back(0);
                end
              end
            end
          end
        end
      end
    end
    next_edge();
    pot_req <= '0;
    repeat (8) next_edge();
    for (int s = 0; s < 8; s++) begin
      if (got_queue[s].size() != expect_queue[s].size()) begin
        $display("ERROR: %s slice %0d returned %0d values, expected %0d", name, s, got_queue[s].size(), expect_queue[s].size());
        errors++;
      end
      while (got_queue[s].size() != 0 && expect_queue[s].size() != 0) begin
        got  = got_queue[s].pop_front();
        want = expect_queue[s].pop_front();
        count++;
        if (got != want) begin
          mismatches++;
          if (mismatches <= 8) begin
            $display("ERROR: %s slice %0d: got %0d, expected %0d", name, s, got, want);
          end
        end
      end
    end
    errors += mismatches;
    $display("%s: %0d potential values compared, %0d mismatches", name, count, mismatches);
  endtask

  // ---------------------------------------------------------------
  // Cases
  // ---------------------------------------------------------------

  int passed = 0;
  int failed = 0;

  localparam int CASES = 10;

  string case_name [CASES] = '{"24x24x24 typical", "3x3x3", "13x23x5", "4x4x4 full range",
                               "24x24x24 extreme", "9x17x24 full range", "24x3x16", "5x7x9 extreme",
                               "8x8x8", "17x24x3 full range"};
  int    case_size [CASES][3] = '{'{24, 24, 24}, '{3, 3, 3}, '{13, 23, 5}, '{4, 4, 4}, '{24, 24, 24},
                                 '{9, 17, 24}, '{24, 3, 16}, '{5, 7, 9}, '{8, 8, 8}, '{17, 24, 3}};
  int    case_terms [CASES] = '{2, 2, 2, 3, 4, 2, 1, 3, 2, 2};
  int    case_mode [CASES]  = '{MODE_TYPICAL, MODE_TYPICAL, MODE_TYPICAL, MODE_FULL, MODE_EXTREME,
                               MODE_FULL, MODE_TYPICAL, MODE_EXTREME, MODE_TYPICAL, MODE_FULL};
  bit    case_budget [CASES] = '{1'b1, 1'b0, 1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b0, 1'b0};

  task automatic run_case(input string name, input int size_x, input int size_y, input int size_z,
                          input int term_count, input int mode, input bit budget);
    int cycles;
    int errors_before;
    errors_before = errors;
    clipped_pass   = 0;
    clipped_weight = 0;
    clipped_sum    = 0;
    nx    = size_x;
    ny    = size_y;
    nz    = size_z;
    terms = term_count;
    make_level(mode);
    next_edge();
    seq_nx <= 5'(nx);
    seq_ny <= 5'(ny);
    seq_nz <= 5'(nz);
    load_charge();
    for (int t = 0; t < terms; t++) begin
      reference_term(t);
      run_term(t, cycles);
      check_turned(name);
      $display("%s: term %0d took %0d cycles", name, t, cycles);
      if (budget && LANES == 2 && cycles > TERM_BUDGET) begin
        $display("ERROR: %s term %0d over the budget of %0d cycles", name, t, TERM_BUDGET);
        errors++;
      end
    end
    check_potential(name);
    $display("%s: saturated %0d pass, %0d weight and %0d sum values", name, clipped_pass, clipped_weight, clipped_sum);
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: %s", name);
    end
  endtask

  // A reset in the middle of a term abandons it, and the next level
  // runs from a new charge load
  task automatic run_reset_case();
    int errors_before;
    int cycles;
    errors_before = errors;
    nx = 11;
    ny = 6;
    nz = 19;
    make_level(MODE_TYPICAL);
    next_edge();
    seq_nx <= 5'(nx);
    seq_ny <= 5'(ny);
    seq_nz <= 5'(nz);
    load_charge();
    for (int a = 0; a < 3; a++) begin
      next_edge();
      seq_coef_load <= 3'b001 << a;
    end
    next_edge();
    seq_coef_load <= 3'b000;
    seq_xy_start  <= 1'b1;
    next_edge();
    seq_xy_start <= 1'b0;
    repeat (150) next_edge();
    apply_reset(16);
    load_charge();
    for (int t = 0; t < 2; t++) begin
      reference_term(t);
      run_term(t, cycles);
    end
    check_potential("reset in mid-term");
    if (errors == errors_before) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL: reset in mid-term");
    end
  endtask

  int only_case;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (4) next_edge();
    rst_n <= 1'b1;
    wait_ready();

    if (!$value$plusargs("case=%d", only_case)) begin
      only_case = -1;
    end
    for (int i = 0; i < CASES; i++) begin
      if (only_case >= 0 && only_case != i) begin
        continue;
      end
      run_case(case_name[i], case_size[i][0], case_size[i][1], case_size[i][2], case_terms[i], case_mode[i], case_budget[i]);
    end
    run_reset_case();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "msm_slice unit test failed");
    end
    $finish;
  end

  initial begin
    #(2_000_000);
    $display("ERROR: timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $fatal(1, "msm_slice unit test timed out");
  end

endmodule
