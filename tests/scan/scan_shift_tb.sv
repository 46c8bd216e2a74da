// ---------------------------------------------------------------------
// scan_shift_tb.sv: shift known streams through every scan chain
// ---------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  // CHAINS, MAX_LENGTH, CHAIN_LENGTH, CHAIN_INVERTED and CHAIN_GATED,
  // traced from the netlist by scan_shift.py
  `include "scan_shift_chains.svh"

  localparam int WALK   = 128;
  localparam int RANDOM = MAX_LENGTH + 64;
  localparam int CYCLES = MAX_LENGTH + WALK + RANDOM;

  logic              clock       = 1'b0;
  logic              scan_enable = 1'b1;
  logic [CHAINS-1:0] chain_in    = '0;
  logic [CHAINS-1:0] chain_out;

  logic stream   [CHAINS][CYCLES];
  logic observed [CHAINS][CYCLES];

  int passed = 0;
  int blocked = 0;

  scan_shift_dut dut (
    .clock       (clock),
    .scan_enable (scan_enable),
    .chain_in    (chain_in),
    .chain_out   (chain_out)
  );

  // Streams
  // A one and then a zero walk through each chain, at a phase of the
  // chain's own, and a xorshift sequence longer than the chain follows.
  task automatic make_streams();
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state = $urandom | 1;
      $display("chain %0d: xorshift seed 0x%08x", chain, state);
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        if (cycle < WALK) begin
          stream[chain][cycle] = ((cycle % 16) == (chain % 16)) ^ (cycle >= WALK / 2);
        end else begin
          state ^= state << 13;
          state ^= state >> 17;
          state ^= state << 5;
          stream[chain][cycle] = state[0];
        end
      end
    end
  endtask

  // Shift
  // Inputs change and outputs are sampled while the clock is low, so
  // that no sample falls in the delta cycles of an edge.
  task automatic shift();
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        chain_in[chain] = stream[chain][cycle];
      end
      #1 clock = 1'b1;
      #2 clock = 1'b0;
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = chain_out[chain];
      end
      #1;
    end
  endtask

  // Emergence
  // Every flop starts unknown, so the output of a chain of n flops is
  // known from the sample after edge n on. Returns -1 where the output
  // never follows the stream at that delay with either polarity.
  function automatic int measured_length(int chain);
    int last_unknown = -1;
    int length;
    logic inverted;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      if ($isunknown(observed[chain][cycle])) begin
        last_unknown = cycle;
      end
    end
    length = last_unknown + 2;
    if (length > CYCLES - RANDOM) begin
      return -1;
    end
    inverted = observed[chain][length - 1] ^ stream[chain][0];
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (stream[chain][cycle - length + 1] ^ inverted)) begin
        return -1;
      end
    end
    return length;
  endfunction

  // Check
  task automatic check(int chain);
    int length = CHAIN_LENGTH[chain * 32 +: 32];
    int wrong = 0;
    int unknown = 0;
    int first = -1;
    int measured;
    string polarity;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (observed[chain][cycle] !== (stream[chain][cycle - length + 1] ^ CHAIN_INVERTED[chain])) begin
        wrong++;
        if ($isunknown(observed[chain][cycle])) begin
          unknown++;
        end
        if (first < 0) begin
          first = cycle;
        end
      end
    end

    if (wrong == 0) begin
      polarity = CHAIN_INVERTED[chain] ? "inverting" : "not inverting";
      $display("chain %0d: %0d flops, %s, pass", chain, length, polarity);
      passed++;
      return;
    end

    measured = measured_length(chain);
    if (measured < 0) begin
      $error("chain %0d: %0d flops traced, %0d of %0d samples wrong (%0d unknown) from cycle %0d, and the output follows no delay of the stream: the chain is broken",
             chain, length, wrong, CYCLES - length + 1, unknown, first);
    end else if (measured != length) begin
      $error("chain %0d: %0d flops traced, but the stream emerges after %0d: the chain is too %s",
             chain, length, measured, measured > length ? "long" : "short");
    end else begin
      $error("chain %0d: %0d flops traced and measured, but %0d samples have the wrong polarity",
             chain, length, wrong);
    end
  endtask

  // Gated outputs
  // A chain whose output passes a scan_en gate must read 0 once scan_en
  // falls, whatever its last flop holds.
  task automatic check_gates();
    chain_in = '1;
    scan_enable = 1'b0;
    #1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_GATED[chain] && chain_out[chain] !== 1'b0) begin
        $error("chain %0d: output reads %b with scan_en low", chain, chain_out[chain]);
        blocked++;
      end
    end
  endtask

  initial begin
    make_streams();
    shift();
    for (int chain = 0; chain < CHAINS; chain++) begin
      check(chain);
    end
    check_gates();
    $display("scan shift: %0d chains, %0d passed, %0d cycles, %0d gated outputs open",
             CHAINS, passed, CYCLES, blocked);
    if (passed != CHAINS || blocked != 0) begin
      $error("scan shift: %0d chains failed", CHAINS - passed);
    end
    $finish;
  end

endmodule
