.. ---------------------------------------------------------------------
.. 008_engine_htree_route.rst: engine H-tree, clock tree, route, GDS
.. ---------------------------------------------------------------------

=================================================================
Run 008: H-tree, clock tree, routing and GDS of the engine
=================================================================

The engine top was taken from placement through its hand-built H-tree,
the tree builder, global and detailed routing, the ECO on the routed
database, fill and the GDS merged with the slices' GDS (``make
engine-final``), with the slice of run 007 as its macro. Each row of
the table below is one pass of the stages from the one that changed,
each with the fix that the pass before it called for.

1 Causes and fixes
==================

The first tree missed setup by 64.7 ps on s_axil_wready and awready.
Both were reached from axil_rst_n and the valids through one gate, and
an input-to-output path gets 1,333 ps less 600 ps in, 600 ps out,
20 ps of uncertainty and 73 ps of derate on the 500 ps clock latency
that both budgets count from. Every output of the AXI4-Lite slave now
comes from a register (interface specification, section 3.2).

Clock gates drove trees of up to four levels (930 registers behind the
level store's gate, 237 ps from the gate's output), so their
registers came up to 150 ps after the slices' and their enables lost
as much of the cycle. The gates' column nets had no tree either (40
gates on one BUFx8, 190 ps of slew). The H-tree script now copies every
gate with more than 64 registers or registers in more than one column,
and the tree builder builds the gates' column nets too. The level
store's gate enable still ran from the s_axis_tvalid port through the
same-cycle beat check (-141 ps); the store now latches on the
registered START conditions alone (commit 505e5ba).

The global router found no access to the slices' M4 scan pins: the
slices stood half a track off the top's M4 and M5 grid. The floorplan
now puts the columns on the track pitch and raises the mirrored row by
0.024 um, and the channel rows' blockages follow the site grid.

Detailed routing left 103 M5 spacing faults where the top's M5 straps
ended 0.27 um short of the top row's port edge, beside the wires into
the slices' M5 pins. The top's lower straps now stop a row halo short
of every slice.

The H-tree's arms took 59 ps of the 250 ps budget on single-width M6,
and the taps arrived at 243 ps at the first global route. Double width
and spacing cut that to 204 ps. Routed, the west taps came 27 ps after
the east ones: the west branch detoured 22 um around the stream logic.
Each arm and branch is now a net of its own, routed to equal lengths,
which took the spread to 15.5 ps. The rest is wire delay on the west
side, whose wires are as long as the east side's (199 against 197 um
on the arms), and most likely the coupling of the denser west spine;
that was not measured apart.

The delay lines for the top's ungated branches began with a BUFx2,
which put 100 ps into one step when it came to drive the whole tree;
the first stage is now a BUFx8.

2 Results
=========

The passes are listed below. Setup is at the slow corner and hold at
the fast corner, both with derates and uncertainties, on extracted
parasitics after detailed routing. Clock figures are propagated
latencies at the slow corner without derates.

=======  ====================  ========  =======  ============  ===========  ======  =====
Pass     Change                Setup     Hold     Taps (ps)     Top regs     Hold    DRC
                               (ps)      (ps)                   (ps)         bufs
=======  ====================  ========  =======  ============  ===========  ======  =====
13       first route           -81.6     +6.9     229.5-238.2   489.6-569.7  7.2 %   103
14       RTL, tracks, halo,    -43.1     +6.2     224.0-251.4   507.9-577.9  6.5 %   0
         gates of 64, NDR
15       equal lengths,        -9.3      -2.9     220.5-243.9   520.0-569.7  5.9 %   0
         first stage BUFx8
16       one net an arm        -17.8     -17.0    223.4-239.0   516.9-563.0  6.9 %   0
17       ECO on the routed     -2.4      +2.1     223.5-239.0   517.0-563.1  6.9 %   0
         database
18       names of the delay    -2.4      +2.1     223.5-239.0   517.0-563.1  6.9 %   0
         lines (45ed55b)
=======  ====================  ========  =======  ============  ===========  ======  =====

The ECO (the router's own repair on extracted parasitics, before fill)
ran three rounds and undid a fourth for too little gain. The routed top
of pass 18 has 48,364 cells, 1,012 clock buffers and 7,721 hold
buffers, SLVT on 13.3% of its cells, no overflow after detailed
routing and no unrouted net. Each hand-built H-tree net has 98.9 to
99.8% of its wire horizontal on M6 or vertical on M7 (check_engine.py
on the routed DEF). The scan shift check passes on the routed netlists
(36 chains of 1,029 to 3,832 flops in the engine, 4 chains of 2,253 in
the slice).

3 The first sign-off run
========================

The first full run of the sign-off command on pass 17 stopped its
timing, power and drop checks at the SPEF that it had written: the
delay lines' names kept an escaped bracket (``g_entry\_0\_``), which its
timer refused. Pass 18 renames them. The run also failed structure on
16 AXI4-Lite inputs that no register reads, now allowed with their
reason. Its other checks passed, mutants among them, before it was
stopped during DRC to make way for pass 18. The run on pass 18 is
recorded in run 009.

4 Failed and not checked
========================

The tap spread is 15.5 ps, over the 15 ps target, with the west taps
later: the wires are of equal length, so the rest is most likely the
coupling of the denser west spine, which was not measured apart. The
setup miss of -2.4 ps is on input-port paths of the stream logic
(m_axis_tready to credit_q), which lose about 55 ps to the 5% derate on
the 540 ps of clock latency that their budgets count from.

