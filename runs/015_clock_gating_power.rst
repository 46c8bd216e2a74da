.. ---------------------------------------------------------------------
.. 015_clock_gating_power.rst: SRAM and register clock gating
.. ---------------------------------------------------------------------

=================================================================
Run 015: SRAM clocks gated to their accesses, idle registers gated
=================================================================

Release 1.1 (run 014) drew 805.6 mW at the workload, 97.8 mW in each
slice. Read with ``make power-report`` on that release run, the slice's
twelve SRAMs took 50.1 mW of Liberty power, 48.4 mW of it on their
clock pins (4.03 mW each, the same in every bank), because msm_bank
clocked them from clk in every cycle. The limits add 2.5 mW a SRAM for
the IR analysis, so the slice's figure held 30.0 mW that no change can
move. The top's own cells drew 23.2 mW. This run gates the SRAM clocks
and the register groups that the report showed idle for most of the
workload, and rebuilds both levels. The figures below come from the
sign-off command's slack, electrical, clocks and power checks and from
``make signoff-flat`` on the layouts of commit 66fa7d0. The release run
of these layouts is run 016.

1 Power before
==============

The groups of release 1.1 are listed below (commit 8a637ec, TT, the
workload of the bench's sign-off runs, 10,769 ns).

===================  ==========  ==========
Group                Slice (mW)  Top (mW)
===================  ==========  ==========
clock network        4.079       7.836
sequential           8.646       12.043
combinational        4.963       3.289
macro, Liberty       50.131      0.000
macro, IR allowance  30.000      782.400
total                97.818      805.567
===================  ==========  ==========

2 SRAM clock gates
==================

Each SRAM now has a clock gate of its own in msm_bank, enabled by the
bank's ce register, with scan_en on its test enable. ce stays on the
SRAM. Each bank's gates open in the share of cycles below, read from
the GCLK activity of the power run.

====  ==========  =====================  =====================
Bank  Open share  Liberty power before   Liberty power after
====  ==========  =====================  =====================
CHG   6.7%        12.5 mW                1.2 mW
WK1   23.6%       12.5 mW                3.3 mW
WK2   10.7%       12.5 mW                1.7 mW
POT   10.7%       12.5 mW                1.7 mW
====  ==========  =====================  =====================

The tree builder reached each gate early and balanced the SRAMs
behind it with the flops, so cts_post.tcl added no buffer in front of
an SRAM, as in run 014: SRAM clock pins at 313.3 to 332.9 ps against
the flops' 308.7 to 330.5 ps, 24.2 ps of skew (flow, routed). The placer
put eleven gates at their SRAM's pin edge, level with the clock pin,
and one WK1 gate at the column's other edge.

The first routed slice kept the tree stage's hold margin of 5 ps and
missed hold in the sign-off command at SS by 0.33 ps on two input
paths, xbar_in[60] and xbar_in[70] into u_turn_port.g_position[6],
whose gated branch is clocked 58 ps after the port budgets' reference
register. With a margin of 8 ps the same paths pass:

=====================  ==========  ==========
Slice, sign-off        Margin 5    Margin 8
=====================  ==========  ==========
setup at SS            not read    +14.2 ps
hold, worst            -0.33 ps    +3.3 ps
hold buffers (area)    4.3%        4.3%
power at the workload  not run     54.975 mW
=====================  ==========  ==========

3 Register groups gated
=======================

The report listed the groups below as clocked in every cycle while
loading in a small share of them. Each is now behind a gate whose
enable is its load condition, and its power is compared with release
1.1. The top's units are the sum of the eight port units where the
group sits in each.

=========================================  =========  ==========  =========  =========
Group                                      Registers  Open share  Before     After
=========================================  =========  ==========  =========  =========
slice charge word register (chg_valid)     192        1.3%        0.774 mW   0.416 mW
                                                                  (slice,    (slice,
                                                                  ungated)   ungated)
top charge path and spine stages (valid)   971        10.7%       2.537 mW   0.845 mW
                                                                  (u_stream_in)
top ports' potential words (pot_valid)     1,536      1.3%        4.728 mW   2.115 mW
                                                                  (u_port0 to 7)
top gather stages (valid into the stage)   768        2.7-10.7%   2.833 mW   1.476 mW
                                                                  (u_stream_out)
register file configuration (write)        946        1.1%        0.933 mW   0.091 mW
                                                                  (u_regs)
=========================================  =========  ==========  =========  =========

The slice's figure is its top-level sequential cells, which hold the
charge word register among its other input registers. A gate's own
cost is its ICG (about 0.6 uW each) and the delay line in front of it
that balances its branch (section 4). After the change 92.5% of the
slice's registers (8,339 of 9,012) and 83.6% of the top's (10,796 of
12,912) are behind a gate. The FIR lanes' gates were already in place
and open in 64.2% of cycles, the x, y and z passes, and the staging
ring's in 42.8%. The registers still clocked in every cycle are the
slice's input, control and address registers (673) and, in the top,
the ports' command registers, the sequencer, the reset pipeline and
the stream port registers (2,116). Most of those change once a level
or hold state, and gating them needs an enable that no unit has today.

No mutant of the new enables was drawn. The sign-off command's mutants
check gave slice 28 of 30 and 19 of 20 (survivors 13, 19 and 108, the
same mutants as survivors 12, 19 and 108 of run 014) and engine 27 of
30 and 19 of 20 (survivors 1, 15, 30 and 100, those of run 014 under
new numbers), with 6 mutants set aside by the command's rule on RAM
pins, unused reads and scan mode.

4 Top clock network
===================

The top's buffers, inverters and clock gates are listed below by role
(``make power-report``, names as the flow gives them).

===========================  =========  =========
Role                         Before     After
===========================  =========  =========
H-tree                       0.504 mW   0.493 mW
clock tree builder           5.857 mW   3.800 mW
balancing lines              1.395 mW   1.839 mW
clock gates                  0.079 mW   0.125 mW
hold buffers                 0.047 mW   0.030 mW
other buffers and inverters  2.901 mW   2.291 mW
total                        10.784 mW  8.577 mW
===========================  =========  =========

The tree builder's part fell by 2.06 mW, because the newly gated
registers' trees now sit behind their gates. The H-tree and the hold
buffers are small. The balancing lines are the largest part that no
register needs: a line in front of a clock gate toggles in every cycle
whatever the gate does. They grew by 0.44 mW with the new gates.

Moving every gated branch's line behind its gate was tried on the same
RTL in a build of its own. The top then drew 452.99 mW (1.24 mW less)
and the tap spread read 6.0 ps in the flow, but the sign-off command
missed setup at SS by 9.4 ps on rst_n into u_stream_in.port_ready,
where the flow's routed report read +8.2 ps. The command chose a
reference register on a lined gate branch (u_xbar.xbar_to_slice[373]
at 577.6 ps), and the flow another, so the port budget differed by
about 17 ps. The flow's hold at FF also read -2.5 ps on rst_n into
u_stream_out.port_valid. The change was not taken, and the lines stand
in front of the gates as before.

The first build with the register file's configuration behind a gate
hung that gate below the axil_clk root, whose line brings the ungated
axil_clk registers 20 ps after the clk registers. The line then
delayed the gated branch too, which arrived at 602 to 636 ps against a
goal of 527 ps at the tree stage. The axil_clk gates now hang on a net
of their own beside the root (htree_axil_gate) and get lines of their
own, and the routed trim reads only the registers below the root's
line (commit 66fa7d0).

5 Figures of the layouts
========================

The sign-off command's quick checks of the top and flat timing across
both levels gave the figures below (slice as in section 2).

=========================================  ==================================
Figure                                     Run 015
=========================================  ==================================
top setup, worst                           +7.1 ps (func, SS)
top hold, worst                            +2.6 ps (func and shift, FF)
top power at the workload                  454.23 mW (slices at 55.0 mW)
top workload energy                        4,891.6 nJ
port skew, clock skew, clock slew          39.5 ps, 52.4 ps, 26.0 ps
flat setup, func SS                        +1.2 ps, u_stream_out.port_data
                                           [179] to m_axis_tdata[179]
flat hold, SS and FF, every mode           +9.0 ps and +5.8 ps
boundary setup and hold, func              12.2 ps (u_slice4), 15.4 ps
insertion, skew across, skew in a slice    576.1 ps, 58.9 ps, 24.2 ps
tap arrivals and spread (SS)               231.3 to 245.4 ps, 14.1 ps
top registers, axil_clk registers          +8.2 ps from the slices' mean,
                                           -6.9 ps from the top's clk mean
=========================================  ==================================

The tap spread rose from 11.2 ps in run 014 to 14.1 ps, within the
15 ps limit: the west column's taps arrive 11 to 14 ps after the east
column's at every stage. The flat setup path to m_axis_tdata[179] is
timed from a slice register near the engine's mean arrival, 11 ps
before the top's own mean that the top's sign-off run uses. Static IR
drop, DRC, LVS and the release bars were not run here (run 016).
