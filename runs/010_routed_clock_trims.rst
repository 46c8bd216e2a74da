.. ---------------------------------------------------------------------
.. 010_routed_clock_trims.rst: rebuild, port buffers, routed clock trims
.. ---------------------------------------------------------------------

=================================================================
Run 010: rebuild, port buffers and clock trims on the routed top
=================================================================

Both levels were first rebuilt from a clean build folder on a new
machine, at commit aa0967a. The flow is deterministic at four threads
and gave the figures of runs 007 and 008 again: the routed slice at
+10.9 ps setup and +4.4 ps hold on the flow's own extraction, 39,669
cells and 4.3% hold buffers, and the routed top at -2.4 ps setup and
+2.1 ps hold, taps 223.5 to 239.0 ps and 6.9% hold buffers. The
slice's full sign-off run on that build gave SIGNOFF PASS again (28
checks, 21 minutes with ``-j 4``), with +12.7 ps setup and +5.0 ps
hold.

The top was then taken again from the tree step, one pass for each
row of the table below, to mend the misses of run 009: the port
buffers, the hold of the register file's paths into the level store,
and the tap spread. The figures are the flow's own, on its extraction
after the routed ECO, setup at SS and hold at FF.

1 Causes and fixes
==================

Nine ports met logic with no buffer. The top's scan gates are wired
to their ports after the placement has buffered the ports, and the
repair took the buffer off s_axis_tvalid. After the tree step's
repair, every port that switches now gets a buffer where it has none,
and every port buffer is then held by dont_touch. A first version held
the new buffers under the names given to insert_buffer, which appends
a number to them, so nothing was held and the repair replaced them
again; the script now holds the instances that the command returns.
The same slip had left the delay lines' cells unheld since run 008.
Holding them as well made the tree step's setup about 19 ps worse
(-51.0 against -32.3 ps), so the lines stay free, as in run 008.

The register file's registers hang on a delay line that cts_post.tcl
sets on estimated wires. Routed, the clk branches read about 27 ps
longer than estimated and the line about as long, so the axil_clk
registers came 19 ps before the top's clk registers (522.8 against
541.9 ps). A script run after detailed routing and before the ECO
(clock_trim.tcl) now moves the line's stages from LVT to RVT, which
keeps their footprint and wiring, until the two means meet.

Two wider trims were tried in the same place and dropped:

- The tap spread was trimmed by moving one H-tree buffer to another
  flavour (the west root buffer to SLVT), which took the spread from
  13.5 to 3.8 ps. The west half of the top's registers then came 9 ps
  earlier against the port budgets' mean, and the paths from
  m_axis_tready into the output register's clock gate lost as much,
  which the ECO could not win back (-13.9 ps).
- Every branch of the top's registers was trimmed to the slices' mean
  register arrival, first both ways and then only later, each move
  held to the total negative slack. The output stream's clock gates
  came earlier or the port budgets' mean came later, and their enable
  paths from m_axis_tready failed by 34 to 59 ps.

Those enable paths are the limit of the top's clock. The m_axis_tready
pin is at the west edge on the spine, and the output FIFO, its output
register and credit counter were placed 120 to 240 um east of it, so
the port's path takes four buffers (95 ps) before its logic, and the
gate's clock arrives about 150 ps before the registers' mean, with
67 ps of setup. A placement region holding those registers within 150 um of
the west edge was tried on a copy: the west end of the spine then
overflowed in global routing (341,423 over all layers, 122,739 on M2)
and placement setup fell to -121.9 ps, so it was dropped. An output
register loaded on an enable in place of its clock gate, a change to
the frozen RTL, was also tried on a copy, after pass 13: the gate's
enable path went, but the port's paths into the credit counter, the
FIFO's read pointer and the 192 enable multiplexers then missed by up
to 4.9 ps on the flow's extraction, against +4.0 ps with the gate, so
the RTL stays as frozen.

2 Figures
=========

The passes are compared below. Spread is the tap spread, and axil is
the axil_clk registers' mean against the top's clk registers' mean,
both at SS without derates.

=====  ===================================  =======  ======  ======  =======  ======
Pass   Change                               Setup    Hold    Spread  axil     Hold
                                            (ps)     (ps)    (ps)    (ps)     buffers
=====  ===================================  =======  ======  ======  =======  ======
1      rebuild of run 008                   -2.4     +2.1    15.5    -19.1    6.9%
4      west root to SLVT, axil trim         -13.9    +2.3    3.8     +2.4     6.7%
6      every branch trimmed both ways       -58.6    +3.0    3.8     -6.1     6.7%
8      later only, lines held               -33.8    +2.2    5.7     +0.9     6.7%
9      later only, port buffers after       -39.1    +1.8    1.7     -6.8     7.2%
       the repair
10     axil trim only                       -1.7     +2.4    17.5    -2.7     7.2%
12     axil line balanced at FF             +3.5     +1.1    12.7    +71.6    6.8%
13     axil line 20 ps late at SS           +4.0     +1.8    13.1    +20.1    6.8%
14     as 13, ECO aimed 10 ps above met     +4.1     +1.5    12.7    as 13    6.8%
       with more rounds
=====  ===================================  =======  ======  ======  =======  ======

Pass 5 is left out of the table: the trim script read the
constraints again without the flag that marks the tree as built, so
the port budgets counted from the clock pin, and the ECO then worked
against paths 1,060 ps short. Pass 11 is the placement region above,
which stopped in global routing.

The sign-off command's slack and electrical checks (``--only
slack,electrical``, 4 minutes each) judged passes 10, 13 and 14.

=====  ====================  ====================  ===========================
Pass   Setup at SS           Hold at FF            Port buffers
=====  ====================  ====================  ===========================
10     -3.7 ps, 2 ends       -4.1 ps, 13 ends      met
13     -0.4 ps, 1 end        +0.4 ps               met
14     -1.7 ps, 2 ends       +0.3 ps               met
=====  ====================  ====================  ===========================

After pass 10 the hold misses were still the register file's paths
into the level store (u_regs.coef_q to u_level_store.level_coef). The
register file's clock passes the 14 cells of its delay line, and the
level store's mostly the H-tree's wires, so with the two means equal
at SS the register file was clocked 88 ps before that branch of the
level store at FF (269.9 against 357.5 ps). Balanced at FF in pass 12,
the register file came 71.6 ps late at SS, against the plan's 30 ps.
Pass 13 sets it 20 ps late at SS, in cts_post.tcl and in the trim,
which meets hold at FF in sign-off and takes the hold buffers back
under 7%. Pass 14 shows that the last setup endpoint does not follow
the ECO's aim: the flow read it 6.5 ps met and sign-off 1.7 ps short.
Pass 13 is the state kept (commit 42f1f98, with the ECO of commit
97c9b8a), and the full sign-off run on it is run 011.

Pass 15, on a copy after run 011 had begun, slowed the delay lines in
front of the clock gates whose enables had under 10 ps of setup, one
stage at a time while the enable gained and neither total negative
slack grew by more than 1 ps. Before the ECO every move grew the
total, so the step ran after it. Three stages moved, the output
register's gate enables then passed sign-off (+3.1 ps), but the
gated registers' later clocks moved the registers' mean, from which
the port budgets count, and the credit counter's input path from
m_axis_tready failed by 1.0 ps instead. The step was dropped.

3 Equivalence of the routed top
===============================

The equivalence job of the routed top (pass 10) was run twice more,
with the key that lets paired registers take copies of clock gates.
In the job's own mode (free registers, each power-up of the netlist
one of the RTL's) the key changes nothing: the 93 gate copies still
have no partner, and the run ends INCONCLUSIVE (exit 2) after 7
minutes. With the registers paired by name, 20,359 registers find no
partner and it ends INCONCLUSIVE as well. The key was not kept, and
the routed top stays listed under msm_engine_equiv.
