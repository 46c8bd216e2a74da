=================================================================
MSM grid convolution engine: design review
=================================================================

The plan was reviewed against the requirements before design work
began, by working concrete cases through it: area and pin counts
against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the design's own hazards. A second
reading of the plan and the requirements added cases 20 and 21. Each
row below gives the failing case, its severity, the fix now in the
plan or the specification, and the test or run that covers it. The
last column gives the result of that test or run, or says that it has
not run yet.

1 Findings
==========

The findings and their fixes are listed in the following table.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 30 17 12

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - 1
     - START to DONE over T counted the 1,728-beat unload, so a design
       meeting the requirement read 3,456 cycles a term.
     - high
     - term_cycles runs from the START write's handshake to the first
       potential beat, over T; the unload is reported apart.
     - bench run ``test=workload`` (FIGURE term_cycles, unload_cycles);
       sign-off goal bench_term_cycles
     - pass, term_cycles 3,024 and unload_cycles 1,728 (commit bb2841f)
   * - 2
     - One ring register stalled the x and z passes 2 to 4 cycles a row,
       because a row's first and last words stay live to its last cycle.
     - high
     - A three-word shadow register is loaded with the next row while the
       current one is used.
     - bench run ``test=workload``; slice unit test at 24 x 24 x 24
     - pass, 3,002 cycles a term in the unit test and 3,024 in the bench
   * - 3
     - With scan_en held at 1 in shift, OpenSTA passes no edge through the
       ICGs, so the flow never repaired chain hold.
     - high
     - The flow's constraints leave scan_en free; only sign-off's modes
       set it.
     - sign-off shift-mode hold at SS and FF, both levels; scan shift
       simulation of every chain
     - slice shift hold passes at every corner (runs 007 and 011), every
       chain of both levels shifts on the routed netlists, and the top's
       shift hold passes at SS and FF (run 011)
   * - 4
     - A slice sized from synthesized area came out at 65 to 70% routed
       utilization, and the SRAM column plus port band filled its height.
     - high
     - The slice is sized from the expected routed area, about
       157 x 157 um.
     - floorplan check on the placed and routed slice
     - pass, 61.9% of the core in cells and SRAMs on the routed slice
       (run 007, 159.9 x 153.4 um)
   * - 5
     - Registering the crossbar ports in the slice and the top made the
       turn 8 or 9 stages, over the 7-cycle limit.
     - medium
     - The spine register is the top's only stage; the WK1 write comes at
       edge 5 after the WK2 read.
     - turn latency assertion in the slice; flat timing of the
       port-to-spine routes
     - assertion holds in every bench run and the unit test; flat
       boundary setup slack at least 18.4 ps at SS (run 011)
   * - 6
     - Eight identical slices on one broadcast command could not rotate
       their turn lanes or know their planes (nz = 13).
     - medium
     - Each slice has a 3-bit slice_id, tied off in the top.
     - bench run ``test=sizes`` (13, 23 and non-cubic sizes)
     - pass
   * - 7
     - A toggle crossing cleared by rst_n alone raised a false DONE in the
       axil_clk domain.
     - medium
     - Only held pulses cross, and no state spans the two domains.
     - bench run ``test=resets`` (each reset alone after a completed
       level, irq and STATUS checked)
     - pass
   * - 8
     - A 1.0% drop share for the top could not be met at about 1.6 W/mm2.
     - medium
     - The shares are 0.5% in the slice and 1.5% in the top, locked.
     - sign-off ir check at both levels
     - pass, slice 0.352%, top 0.589% (run 011)
   * - 9
     - H-tree drops were planned on M6, which is horizontal.
     - lesser
     - Horizontal segments on M6, vertical ones on M7.
     - H-tree layer check in CI
     - pass, 98.9 to 99.8% of each H-tree net's wire horizontal on M6 or
       vertical on M7 (run 008)
   * - 10
     - A 6-point minimum refused a 3-point coarse level.
     - lesser
     - Sizes run from 3 to 24, with multiple wraps.
     - bench run ``test=sizes`` (3 x 3 x 3)
     - pass
   * - 11
     - Coefficients with 11 fraction bits cannot hold 1.0.
     - lesser
     - Kernel factors are scaled below 1 and the amplitude goes into the
       16-bit weight.
     - bench run ``test=saturation``
     - pass
   * - 12
     - A START or charge beat in the first cycle after rst_n could reach a
       slice still in reset.
     - lesser
     - START and s_axis_tready wait for READY, which needs every slice out
       of reset.
     - bench run ``test=resets`` (first-cycle accesses)
     - pass
   * - 13
     - The 3,200-cycle goal cannot hold at one lane.
     - lesser
     - The goal holds at the planned two lanes; one lane would be a listed
       miss.
     - first synthesis record, which sets LANES
     - done, LANES = 2 gives 32,037 cells a slice (run 001, run 003)
   * - 14
     - Hold into 888 SRAM inputs a slice (50 ps in Liberty) takes much of
       the 7% hold-buffer share.
     - lesser
     - The share is held at each level and SRAM hold is budgeted first.
     - hold-buffer share script at each level
     - pass, slice 4.32%, top 6.82% (run 011)
   * - 15
     - axil_clk on the north edge needed about 450 ps of padding to meet
       clk's arrival.
     - lesser
     - The axil_clk pin sits beside clk on the south edge, and its trunk
       follows clk's.
     - flat timing of clk and axil_clk paths at SS and FF
     - pass, axil_clk registers 14.3 ps after the top's clk registers,
       within 30 ps, and flat hold met at SS and FF in every mode (run
       011)
   * - 16
     - A 20 ps insertion margin was less than the 5% derate.
     - lesser
     - Insertion is measured as propagated latency without derates,
       budget 250 + 360 ps with 30 ps kept.
     - insertion and skew script
     - pass, 560.7 ps at most from the clk pin, skew 51.7 ps across the
       engine (run 011)
   * - 17
     - Top registers hung at the root share no clock path with the slice
       trees, about 48 ps of OCV on hold.
     - lesser
     - Each top register hangs near its slice's leaf.
     - table of tap arrivals and boundary hold slack at SS and FF
     - pass, boundary hold slack at least 26.3 ps at FF; top registers
       11.7 ps after the slices' mean (run 011)
   * - 18
     - About 1,300 wires cross the spine's centre on three horizontal
       layers.
     - lesser
     - The potential gather is a chain, not a star.
     - top global-route congestion map in its run record
     - one gcell edge over by one track at global routing and none after
       detailed routing, with the crossbar and gather routed (run 008)
   * - 19
     - Four global barriers a term crowded the overhead.
     - lesser
     - x, y and z are sequenced in each slice; only the turn waits for all
       eight.
     - bench run ``test=workload``
     - pass
   * - 20
     - Hold on scan paths between clock-gated flops is never signed off.
       In func sign-off scan_en is 0 and in shift the ICGs pass no edge,
       so a capture clock 60 ps late breaks the chain while every mode
       passes.
     - high
     - A flat timing run of the project's own on the extracted netlists,
       at SS and FF, with scan_en free, fails on any scan-path hold
       violation or any flop without a clock.
     - flat timing script, shift paths
     - pass: with scan_en free, hold +0.5 ps at FF and +9.8 ps at SS, with
       no violation on a scan path between flops (run 011)
   * - 21
     - The stream-in unit needs the grid sizes before START latches them,
       so a 12-point level after a 24-point one sent beats to the wrong
       slices.
     - high
     - GRID is latched into a load set at a load's first beat, and START
       copies that set to the run and unload configuration.
     - bench runs ``test=sizes`` (levels of different sizes in
       sequence) and ``test=registers`` (GRID written during a load)
     - pass
   * - 22
     - m_axis_tready reached the output register's clock-gate enable and
       the FIFO's credit counter 120 to 240 um east of its pin, and
       s_axis_tvalid reached the load logic and the sequencer, so the top
       missed setup at SS by 0.4 ps and flat timing by 0.7 ps.
     - high
     - Every stream port meets a register beside its pin; m_axis_tready
       reaches only the port registers, a skid register and the
       unload-done flag; credits return as words leave the FIFO.
     - floorplan check in CI (registers within 20 um of their pins,
       50 um behind m_axis_tready, no clock gate behind a stream port);
       sign-off slack; flat timing; bench throughput
     - pass: registers at most 14.9 um from their pins, top setup +2.1 ps
       and hold +5.1 ps, flat setup +7.5 ps and hold +3.8 ps, 3,024
       cycles a term (run 012)
   * - 23
     - With the charge port registered, a beat taken at the edge where a
       START is accepted would begin a load during the run.
     - high
     - A START that meets its conditions first closes the charge port for
       one cycle, and is accepted only if no beat was taken at that edge.
     - bench run ``test=start_window``, which offers the first beat of
       the next load at each edge from four cycles before the START write
       takes effect to four cycles after the port closes
     - pass: the port closes two cycles after the write takes effect, a
       beat taken up to that edge refuses the START, and a later beat
       waits for the unload. The run fails on RTL that leaves the port
       open at the decision.
   * - 24
     - The flow's extraction read the top's paths 4 to 9 ps better than
       sign-off's, so the routed ECO's aim did not carry over.
     - medium
     - Extraction rules scaled per layer toward sign-off's; the ECO aims
       8 ps above met setup and keeps setup in hand in its hold repair.
     - correlation script on the 20 worst endpoints at SS and FF
       (``make engine-rc-correlation``)
     - open: on run 014's layout SS setup is within 0.3 ps and FF hold
       up to 1.8 ps optimistic; on run 013's layout each session's own
       reference pin moved port paths by up to 6 ps (run 014); with the
       8 ps aim the flow reads +11.8 ps and sign-off +9.4 ps (run 020)
   * - 25
     - Shift mode counts the AXI4-Lite ports' minimum delays from clk,
       whose registers are clocked 20 ps before the register file; the
       flow never timed it, and s_axil_wdata missed hold by 1.5 ps.
     - medium
     - The flow holds the register port to both clocks' minimum delays.
     - sign-off slack, shift mode at SS and FF
     - pass (run 012)
   * - 26
     - The top's power run gave the slices no power, so the top's drop
       left their current out.
     - high
     - Each slice counts at its own sign-off power in the top's
       configuration.
     - sign-off ir at the top
     - pass: 1.331% of 1.5% with 805 mW (run 012)
   * - 27
     - The H-tree's clock-gate copies have no partner in the RTL, so the
       routed top's equivalence proof ended without an answer.
     - medium
     - The routed top is proved against the placed netlist, registers
       paired by name and gate copies allowed, after the placed top is
       proved against the RTL.
     - CI equivalence chain
     - pass: both steps EQUIVALENT (run 012)
   * - 28
     - Flat timing counts shift mode's minimum input delays from the
       mean clk arrival of every register, which the slices bring
       11.2 ps before the top's own, so s_axil_wdata[9] missed hold at
       SS by 1.2 ps where the top's own run read +10.6 ps.
     - medium
     - The routed ECO holds the AXI4-Lite inputs 15 ps before the top's
       clk mean; earlier stages keep their bounds, since the same bound
       at the tree stage changed the layout and opened a new miss.
     - flat timing, shift and free modes at SS and FF
     - pass: +5.8 ps at SS and +4.6 ps at FF in every mode (run 014)
   * - 29
     - The tree stage pads hold on placement estimates and before the
       routed clock trim, which left 7,941 hold buffers (6.81% of the
       top's cell area, against a limit of 7%), about 4,400 of them on
       paths with 15 ps or more to spare.
     - medium
     - The routed ECO removes each chain's surplus hold buffers, keeping
       15 ps of hold slack at both corners, before the routed repair.
     - hold-buffer share check; hold-buffer classes
       (``make engine-hold-classes``); sign-off slack
     - pass: 3,610 hold buffers (3.44%), sign-off hold +4.0 ps at FF
       (run 014)
   * - 30
     - Each SRAM's clock pin drew 4.03 mW in every cycle whether the bank
       was accessed or not, so a slice drew 97.8 mW at the workload
       against a goal of 67 mW, and the engine 805.6 mW against 560 mW.
     - high
     - Each SRAM is clocked through a clock gate of its own, enabled by
       its bank's ce register, and ce stays on the SRAM; idle register
       groups are gated by their load conditions.
     - sign-off power at both levels (goals); gate opening shares
       (``make power-report``)
     - pass: slice 54.975 mW, engine 454.2 mW, both goals met in the
       release run (run 016)
   * - 31
     - With a gate in front of each SRAM and more gated branches, input
       paths into late gated branches lost about 5 ps of hold in
       routing, and xbar_in[60] missed hold at SS by 0.33 ps with the
       tree stage's 5 ps margin.
     - medium
     - The slice's tree stage keeps 8 ps of hold margin.
     - sign-off slack of the slice, SS and FF
     - pass: +3.3 ps (run 015)
   * - 32
     - A clock gate on axil_clk hung below the axil_clk root, whose line
       sets the ungated registers 20 ps after the clk registers, so the
       gated configuration registers came about 100 ps late.
     - medium
     - The axil_clk gates hang on a net of their own beside the root
       and get lines of their own.
     - flat timing: axil_clk registers within 30 ps of the top's clk
       registers
     - pass: -6.9 ps (run 015)
   * - 33
     - A balancing line in front of a clock gate toggles in every cycle,
       1.84 mW of the top's clock network after the new gates.
     - low
     - Lines behind the gates saved 1.24 mW, but the port budgets'
       reference register then differed between the flow and sign-off
       and rst_n into u_stream_in.port_ready missed setup by 9.4 ps, so
       the lines stay in front.
     - sign-off power and slack of the top
     - open: not taken (run 015)
   * - 34
     - The ports' potential word gate is enabled by the slice's
       pot_valid output, a new boundary path that ends at a clock
       gate's enable.
     - low
     - The path is timed as any boundary path, with the gate's setup.
     - flat timing across the slice boundaries at SS and FF
     - pass: boundary setup 12.2 ps, hold 15.4 ps (run 015)
   * - 35
     - Signal M4 wires leave the WK1 SRAMs' pins 36 nm from the M4 pad of
       a supply via that the slice's macro grid puts at the pin edge; the
       router keeps the LEF's 36 nm and the kit's deck asks 40 nm, so the
       top's DRC found 32 markers of M4.S.2 inside the slices.
     - high
     - The macro grid's M4-M5 vias whose pad lies within 40 nm of an
       SRAM's pin band are removed before global routing (55 VSS vias on
       each WK1 SRAM, 165 a slice); each supply bar keeps its vias to
       the other straps that cross it. Placement and the tree are
       unchanged.
     - sign-off drc of both levels; a count of such wire ends in the
       routed slice DEF (27 a slice before, 0 after)
     - pass: 0 such wire ends (run 017); no M4.S.2 marker in the
       top's sign-off drc, 497 windows (run 018)
   * - 36
     - A new placement of the slice can lose an input port's buffer:
       global placement's repair turned the buffer of seq_xy_start into
       an inverter, and the setup repair at the tree stage rebuilt it
       into the AND2 behind the port, so that sign-off's electrical
       check found the port meeting logic with no buffer. The same
       builds missed hold on an input port by up to 3.3 ps at FF where
       the flow read +0.2 ps.
     - medium
     - After the tree-stage repair a port without a buffer or inverter
       gets a held buffer, and the flow stops after global routing on
       any port left without one. Release 1.2's layouts are unchanged
       by it. The hold miss of those builds is not addressed by this
       fix.
     - sign-off electrical (port_buffers) and slack of the slice; the
       hook after global routing, seen to stop on a database with one
       port buffer removed (run 019)
     - fix in the flow (run 019); not yet met by a new placement of
       the slice
