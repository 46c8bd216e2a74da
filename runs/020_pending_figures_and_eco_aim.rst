.. ---------------------------------------------------------------------
.. 020_pending_figures_and_eco_aim.rst: pending figures, ECO aim, crossings
.. ---------------------------------------------------------------------

=================================================================
Run 020: pending rows held to their figures, and the ECO's aim
=================================================================

Two parts of the flow were weaker than their own text. The gates of
CI took a row of signoff/pending by its key alone, and the routed ECO
of the top aimed 5 ps above met setup while its comment derived 8 ps.
Both were mended, the top was routed again with the new aim, and a
release run judged the new layouts. The same flat sessions now also
report the slack between clk and axil_clk, from which the integration
notes take the window for the two clock pins.

1 Pending rows
==============

The only own row, ``flow_msm_engine_place_setup``, lists -72.7 ps of
setup at placement. The placement gate (scripts/flow_gate.py) passed
any negative setup while the key was listed, so a placed top at
-300 ps on the crossbar would have passed it. The routed gate, flat
timing, the cell-share check and the equivalence target read their
rows the same way.

An own row now reads KEY FIGURE UNIT, then optionally ``endpoint
PIN``, then its cause (scripts/pending.py). The gates, flat timing and
the share check fail on a worse slack, a larger count or share, a
failing endpoint other than the one named, or a row without a figure.
The gates take the failing endpoints from the endpoint list of the
summary or stage, and only where the slacks it lists add up to the
summary's total negative slack. An equivalence proof has no figure,
so no row waives it any longer.

The gates were run on the placed top and routed slice of this build
and on copies of their summaries and of signoff/pending (scratch
files, not part of the flow). The same cases stand in the gate tests
that CI runs (tests/test_flow_gate.py).

===  ==================================================  ======
Run  Input                                               Result
===  ==================================================  ======
1    placed top, -72.7 ps, row -72.7 ps                  pass
2    copy of the summary at -80.0 ps                     fail
3    row without a figure                                fail
4    row naming port_ready while others miss too         fail
5    one failing endpoint, the one the row names         pass
6    one failing endpoint, another than the row names    fail
7    routed slice with 3 DRC violations, 2 listed        fail
8    the same with 3 listed                              pass
===  ==================================================  ======

Run 2 printed::

  FAIL msm_engine: setup_slow: -80.0 ps, worse than the -72.7 ps listed as flow_msm_engine_place_setup

The ``Result`` class of flat timing and of the share check failed in
the same way on a hold-buffer share of 7.5% against a row of 7.2%, on
a setup slack of -1.2 ps against a row of -1.0 ps, and on a row
without a figure, and passed 7.1% and -0.8 ps as open.

2 The ECO's aim
===============

The hook's comment derives 8 ps: after the extraction rules were scaled
toward sign-off's, the router still read the stream and sequencer
inputs up to 4.8 ps better than sign-off (run 012), and the port
budgets' reference pin could differ by about 4 ps. The command asked
for 5 ps. Run 010, pass 14, had already shown the gap, with the last
endpoint read 6.5 ps met by the flow and 1.7 ps short by sign-off.

With ``-setup_margin 8`` the ECO's first round mended 8 endpoints in
place of 4, and two later rounds one endpoint each (tools/logs,
020_routed_eco.txt). The slice is unchanged (DEF 3db1c7e9 by SHA-256);
the top's routed DEF changed from fb8b1996 to 6f2b719e.

=====================================  =======================  =======================
Top, same placement and tree           Aim 5 ps (run 019)       Aim 8 ps
=====================================  =======================  =======================
flow, routed setup at SS               +9.3 ps                  +11.8 ps
flow, routed hold at FF                +2.7 ps                  +2.7 ps
sign-off slack, setup                  +7.1 ps (SS)             +9.4 ps (SS), m_axis_tready
                                                                to u_stream_out.port_data[64]
sign-off slack, hold                   +2.6 ps (FF)             +1.9 ps (FF), s_axis_tdata[137]
                                                                to u_stream_in.port_data[137]
flat setup, func SS                    +1.2 ps, m_axis_tdata    +1.1 ps, m_axis_tdata
                                       [179]                    [179]
flat hold, SS and FF                   +9.0 ps, +5.8 ps         +9.0 ps, +6.0 ps
=====================================  =======================  =======================

The sign-off figures of the new top come from ``signoff run --only
slack,electrical,clocks``, in which all three checks passed, before the
release run of section 4.

3 Paths between clk and axil_clk
================================

Each flat session now prints the worst setup and hold slack from clk
into axil_clk and back. On the new layouts, in the func mode, with the
mode's uncertainty and derates:

=======  ==========  =========  ==========  =========  =====  =====
Corner   Setup into  Hold into  Setup from  Hold from  Early  Late
=======  ==========  =========  ==========  =========  =====  =====
SS       137.5       9.0        43.8        102.2      102.2  9.0
FF       344.9       19.4       383.4       9.7        9.7    19.4
=======  ==========  =========  ==========  =========  =====  =====

An axil_clk pin that arrives early loses hold on the paths from
axil_clk and setup on those into it, so it may lead the clk pin by
102.2 ps at SS and 9.7 ps at FF, and lag it by 9.0 ps and 19.4 ps. The
shift mode gives the same hold figures. The integration notes,
section 3, give this window.

4 Release run
=============

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=9`` ran as one
invocation from a clean checkout of commit e9c7125 in an empty build
folder and ended with "signoff: every step passed" after 77 minutes.
The routed DEFs equal those of the build above (slice 3db1c7e9, top
6f2b719e).

::

  SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS msm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
  signoff: every step passed

======================================  ===================  ===================
Figure                                  Run 019              Run 020
======================================  ===================  ===================
top setup, hold (sign-off)              +7.1 ps, +2.6 ps     +9.4 ps, +1.9 ps
slice setup, hold (sign-off)            +14.2 ps, +3.3 ps    +14.2 ps, +3.3 ps
flat setup (func SS), hold (SS, FF)     +1.2, +9.0, +5.8 ps  +1.1, +9.0, +6.0 ps
power at the workload, slice and top    54.975, 454.2 mW     54.975, 454.2 mW
static IR drop, slice and top           0.245%, 0.748%       0.245%, 0.748%
top cell area                           7,826.08 um2         7,826.19 um2
hold buffers, top                       3.99%                3.99%
tap spread, insertion, engine skew      14.1, 576.1, 58.9    14.1, 576.1, 58.9
======================================  ===================  ===================

The engine's setup and hold slack and its wire length were written
again to the sign-off record, runs/signoff.csv, by ``signoff run
--only slack,size,routing --record`` on the same layouts. Its cell
area, 0.11 um2 larger, was left as recorded, within the record's 2%.

5 The slice unit test
=====================

CI on commit 4f30f42 passed in 20 minutes, but its log showed the slice
unit test failing every case, ``0 passed, 11 failed``, with exit 0.
The test has failed in this way since commit 87609a3, which put the
banks and the charge word register behind latch-based clock gates; its
parent passes all 11 cases on this machine. The test drove its inputs
at the clock edge, and Verilator passed them to the gated registers at
that same edge, a cycle early. The same stimulus passed in the
event-driven simulator (case 24 x 24 x 24 extreme, 0 mismatches), and
the engine's bench, which drives the slices from registers, passed in
every run, so the RTL was not at fault.

The test now ends with an error on a failed case or a time-out, which
was seen to stop ``make slice-test`` on the old stimulus, and the
stimulus changes half a cycle after each edge. All 11 cases pass, with
3,002 cycles a term at 24 x 24 x 24 as before. The design review's
rows that cite the unit test held again only from this change.

The event-driven run also showed the slice's turn-latency assertion
(a_turn_read_to_write) failing at times 9, 11 and 13 in every slice,
the first edges after the test's four-cycle first reset, where its
five-cycle history still holds unknown values from before the reset
took effect. It was not changed. The unit test runs in two states,
and the engine's four-state run in CI, with a longer reset, does not
show it.

6 Views and CI
==============

``make views`` wrote the 35 hand-off files from the release run's
sign-off databases and extraction in 18 minutes. Every mode SDC passed
its standalone check at its own corner, and the engine's Liberty arcs
lay within 2 ps of flat timing (3,120 arcs, largest difference
+1.22 ps at m_axis_tvalid, SS late fall).

CI (``.ci/run`` in a clean clone with an empty HOME) passed on commit
5eddb63 in 17 minutes 10 seconds, beside ``make views``: the slice
unit test 11 passed and 0 failed, the four gates passed, and the three
equivalence proofs ended EQUIVALENT.

CI on commit 8fad30c, which records this run, passed in 18 minutes
3 seconds on the idle machine. The README's picture was drawn again
from the routed top of the release run (``make readme-picture``).
