.. ---------------------------------------------------------------------
.. 014_flat_hold_and_hold_buffers.rst: register-port hold, hold buffers
.. ---------------------------------------------------------------------

=================================================================
Run 014: flat hold of the register port and surplus hold buffers
=================================================================

Run 013's layout was first rebuilt from commit 6bced21 in an empty
build folder on a new machine. Every figure of the flow and of the
sign-off command's slack and electrical checks came out as in run 013
(7,941 hold buffers, 78 tracks of overflow before detailed routing,
sign-off setup +18.0 ps and hold +5.6 ps), and flat timing missed hold
at SS by the same 1.2 ps. The two changes below were then tried on
copies of that build, each from the stage it changes, and both were
taken. The slice is that of run 011 throughout.

1 Flat hold of the register port
================================

Flat timing counts shift mode's minimum input delays from the register
nearest the mean clk arrival of every register. On the flat engine that
mean is dominated by the slices' 72,192 registers, which the tree clocks
11.2 ps before the top's own, so the AXI4-Lite inputs start 11.3 ps
earlier than in the sign-off command's run of the top, which counts
from the top's registers. The worst path, s_axil_wdata[9] into
u_regs.data_q[9], read +10.6 ps there and -1.2 ps flat. Three attempts
were made, the first in run 012.

=======  ==========================================  ===============================
Attempt  Change                                      Result
=======  ==========================================  ===============================
1        5 ps of output hold margin on the stream    new placement, 37 tracks of
         outputs in the flow's constraints           overflow; dropped (run 012,
         (run 012, pass 7)                           pass 7)
2        AXI4-Lite inputs held 15 ps before the      14 more hold buffers at the
         top's clk mean from the tree stage on       tree; a new layout from there:
                                                     flow hold -0.2 ps at FF (CI's
                                                     gate fails), sign-off setup
                                                     +9.3 ps, flat hold -1.7 ps at
                                                     SS in func mode on
                                                     m_axis_tready to
                                                     u_stream_out.port_data[132];
                                                     dropped
3        the same bound in the routed ECO alone      3 hold buffers; placement and
                                                     tree unchanged; sign-off setup
                                                     +18.0 ps, hold +5.6 ps; flat
                                                     hold +6.0 ps at SS and +5.0 ps
                                                     at FF in every mode; taken
=======  ==========================================  ===============================

Attempt 2's extra hold buffers moved cells at the tree stage, and the
layout that followed had 2 tracks of overflow in place of 78 and an
SLVT share of 15.8% in place of 24.3%, but its stream output paths came
out 1.7 ps short. Attempt 3 leaves every stage up to detailed routing
as it was. The bound stands in the flow's constraints
(constraints/msm_engine.sdc, register port), read only once the routed
ECO has set its flag, and the sign-off modes are unchanged.

2 Hold buffers
==============

The hold buffers of run 013's layout were counted by class at FF and
SS with ``make engine-hold-classes``. The estimate of buffers whose
delay their paths no longer need, keeping 20 ps of hold slack at both
corners, came to 4,476 of 7,941. The largest class, axil_clk to clk,
had a median of 84 ps of hold cells on paths whose slack without them
was -11.6 ps at FF. These buffers were placed at the tree stage, on
placement estimates and before the routed clock trim moved eight of
the axil_clk line's stages to RVT and brought the register file within
25 ps of the clk registers.

The routed ECO now takes them out (flow/msm_engine/hold_surplus.tcl),
after the clock trim and before the routed repair. Each chain of hold
buffers keeps the delay that its least hold slack at either corner, less
15 ps, needs, and the delay taken from one path is charged to any later
chain on the same path. A first version without that charge left three
paths 24 to 38 ps short at FF, where two chains in series had each
spent the whole slack. The removed buffers' nets are routed again
incrementally. The figures before and after are given below.

===============================  ===============  ===============
Figure (flow, routed top)        Before (run 013) After
===============================  ===============  ===============
hold buffers                     7,941            3,610
hold-buffer share (own check)    6.81%            3.44%
cell area                        8,120.4 um2      7,837.0 um2
setup WNS at SS (flow)           +7.7 ps          +13.3 ps
hold WNS at FF (flow)            -0.0 ps          -0.0 ps
router DRC violations            0                0
SLVT share (own check)           24.3%            26.5%
===============================  ===============  ===============

The classes before (run 013's layout) and after (run 014's) are given
below, counted at FF with ``make engine-hold-classes``.

==================  ===============  ===============
Class               Before           After
==================  ===============  ===============
axil_clk to clk     3,010 (2.73%)    1,464 (1.59%)
clk to clk          1,646 (1.26%)    661 (0.53%)
scan                1,405 (1.07%)    942 (0.76%)
slice to top        1,440 (1.33%)    143 (0.15%)
input to register   332 (0.35%)      303 (0.34%)
register to output  97 (0.07%)       97 (0.07%)
other               11 (0.01%)       0
total               7,941 (6.81%)    3,610 (3.44%)
==================  ===============  ===============

The ECO chose 4,353 buffers, the router's removal refused 77 of them as
constrained, which left 3,597, and the routed repair added 13 where the
estimate had left paths short. The SLVT share rises only because the count of cells falls.

On the layout with both changes the sign-off command's slack and
electrical checks passed (setup +19.2 ps at SS, hold +4.0 ps at FF,
against +18.0 ps and +5.6 ps before),
and flat timing passed every check: setup +15.4 ps at SS, hold +5.8 ps
at SS and +4.6 ps at FF in every mode, hold across the slice boundaries
at least 11.4 ps, insertion 576.6 ps, skew 64.4 ps, tap spread 11.2 ps.

3 Flow against sign-off extraction
==================================

``make engine-rc-correlation`` compared the flow's scaled extraction
with sign-off's on run 013's layout. Read each with its own choice of
the port budgets' reference pin, the flow reads the 20 worst setup
endpoints at SS up to 7.8 ps better than sign-off, on m_axis_tdata
outputs, and the s_axis input paths up to 6.8 ps worse. The two
sessions chose different registers near the mean (u_xbar.xbar_to_slice
[414] against u_port7.chg_data[35]), and the output and input paths
move in opposite directions by the same amount, which is a shift of the
reference, not of the wires. With sign-off's reference pins read into
the flow's session, the flow reads every one of the 20 endpoints worse
than sign-off (the least by 1.1 ps). With the flow's reference pins
read into sign-off's session, the flow reads at most 2.6 ps better, on
the stream output registers behind m_axis_tready. Hold at FF is within
0.5 ps on 19 of the 20 worst endpoints and 1.3 ps optimistic on one
scan input. The 1 ps goal is therefore missed by 1.6 ps at SS with a
common reference and by 0.3 ps at FF, and the reference choice itself
moves port paths by up to 6 ps.

On run 014's layout the same comparison met the bound at SS: the flow
read no one of the 20 worst setup endpoints more than 0.3 ps better
than sign-off with each session's own reference pins, and none better
with the flow's pins in both. Hold at FF missed it by 0.8 ps: the flow
read u_port3.chg_data[72] and u_sequencer.cmd_coef[134] 1.8 ps better
than sign-off, and five more endpoints 1.1 to 1.5 ps better. The
routed ECO keeps 5 ps of setup and 2 ps of hold in hand, and the target
fails on this layout, as it should. The hold gap stays open in the
design review.

4 Release run
=============

The top's record run on commit a951e79 renewed its figures in
runs/signoff.csv (committed as 8a637ec). ``make signoff`` with
``--release`` then ran from a clean checkout of 8a637ec in a build
folder of its own: it rebuilt both levels, ran the sign-off command on
the slice and then on the top with ``-j 7``, and the own checks. Its
closing lines are given below.

::

  SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 6689 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       17 of 17 items passed, 0 s
  SIGNOFF PASS msm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  scan shift: 4 chains passed, lengths 2253 to 2253
  scan shift: 36 chains passed, lengths 1029 to 3961
  smoke: 1 passed, 0 failed
  signoff: every step passed

The lock check has nothing to compare in a checkout outside the
project's workspace; in the project's checkout ``signoff lock`` and
``--only lock`` at both levels passed on the same commit. The main
figures of the release run are listed below.

==================================  ==========================================
Figure                              Result
==================================  ==========================================
top setup, SS                       +19.2 ps
top hold, FF, both modes            +4.0 ps
top IR drop                         1.331% of 1.5% (VDD), 1.235% (VSS)
top power, workload at TT           805.6 mW, the slices at 97.8 mW each
top clock slew, port skew           29.8 ps (at most 60), 24.2 ps (at most
                                    33.3), 0 pins over
mutants                             slice 28/30 and 19/20, engine 27/30 and
                                    19/20
flat setup, SS                      +15.4 ps
flat hold, SS and FF, every mode    +5.8 ps and +4.6 ps
flat boundary slack                 setup 34.0 ps (out of u_slice7 at SS),
                                    hold 11.4 ps (out of u_slice7 at FF)
insertion, skew, tap spread         576.6 ps, 64.4 ps, 11.2 ps
top registers, axil_clk registers   +11.1 ps and +25.3 ps
shares                              slice SLVT 5.2%, hold 4.32%, utilization
                                    61.9%; top SLVT 26.5%, hold 3.44%,
                                    channels 10.020 um
==================================  ==========================================

The slice's figures are those of run 011's layout, unchanged. The
design is signed off on this run. ``make views`` on the same build
wrote 27 files; every hand-off SDC read alone matched its mode file, and
the engine's Liberty arcs lay within 1.21 ps of flat timing.
``make check`` in a clean clone with an empty HOME passed in 25 minutes
37 seconds on commit a951e79, beside the sign-off runs, and in 22
minutes 41 seconds on commit 1d6e3b4.

5 Not run
=========

The layouts of attempts 1 and 2 were not taken to full sign-off. The
record run of the top (commit 8a637ec) ran the size, placement, slack,
power, routing, constrained and exceptions checks only; the full
release run of both levels follows it.
