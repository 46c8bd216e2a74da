.. ---------------------------------------------------------------------
.. 009_engine_signoff_flat.rst: top sign-off, flat timing, RTL freeze
.. ---------------------------------------------------------------------

=================================================================
Run 009: the top's full sign-off, flat timing and the RTL freeze
=================================================================

The routed top of run 008 (commit 45ed55b, with the slice of run 007)
went through ``signoff run`` in full, and the project's own checks of
``make signoff`` ran on the layouts and parasitics that the sign-off
command wrote at both levels. The RTL is frozen at commit 505e5ba,
the last commit that changed rtl/; later RTL changes need a reason
from a report, a review or a failing test.

1 Sign-off of the top
=====================

The run took 103 minutes with ``-j 4``, most of it in DRC (497 of the
die's 2,484 windows, as the command chooses) and mutants. Its verdict
lines are given below.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  size         2 of 2 items passed, 30 s
  PASS  placement    4 of 4 items passed, 31 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 68 s
  PASS  crossings    2 of 2 items passed, 125 s
  PASS  grid         7 of 7 items passed, 139 s
  PASS  equiv        6 of 6 items passed, 329 s
  PASS  macros       7 of 7 items passed, 439 s
  PASS  parasitics   3 of 3 items passed, 550 s
  FAIL  electrical   12 of 13 items passed, 550 s
  FAIL  slack        33 of 36 items passed, 556 s
  PASS  corners      11 of 11 items passed, 557 s
  PASS  coverage     3 of 3 items passed, 663 s
  PASS  lvs          7 of 7 items passed, 704 s
  PASS  bench        15 of 15 items passed, 778 s
  PASS  exceptions   3 of 3 items passed, 894 s
  PASS  clocks       16 of 16 items passed, 895 s
  PASS  constrained  19 of 19 items passed, 895 s
  PASS  sdc          21 of 21 items passed, 896 s
  PASS  routing      6 of 6 items passed, 903 s
  PASS  rtl          6 of 6 items passed, 984 s
  PASS  power        4 of 4 items passed, 1089 s
  PASS  ir           2 of 2 items passed, 1356 s
  PASS  gatesim      22 of 22 items passed, 1684 s
  PASS  mutants      2 of 2 items passed, 3116 s
  PASS  drc          3 of 3 items passed, 6165 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL msm_engine (not signed off): 26 passed; failed: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

The failing items are listed in signoff/pending with their causes:

- slack: setup -2.8 ps at SS on m_axis_tready to u_stream_out.credit_q,
  an input-port path that loses about 55 ps to the 5% derate on the
  540 ps of clock latency that its budget counts from; hold -4.3 ps at
  FF, in func and in shift, on 24 paths from the register file into
  the level store.
- electrical: 9 ports meet logic without a buffer, the top's scan
  chain gates on scan_in and scan_out [35:32] and s_axis_tvalid, whose
  buffer the repair removed.
- levels: the slice's GDS had been streamed again, with the same layout
  but a new time stamp, after the slice's own passing run, so no run of
  the slice had judged that file. The slice's full run was repeated on
  it and gave SIGNOFF PASS again (27 checks passed, 15 minutes with
  ``-j 6``), after which ``signoff run --only levels`` on the top
  passes. A full ``make signoff`` runs both levels in one go, on one
  GDS.

The static drop of the top is 0.55% of its 1.5% share, fed over all of
its 186 M9 pin shapes as the command does by default, not from bump
locations. The DRC deck found 475,182 markers in 14 rules that stock
blocks break too, which the command does not judge, and none in any
other rule.

2 Flat timing across both levels
================================

``make signoff-flat`` read the top's netlist and the slice's netlist
for each of the eight instances, with the SPEF of each level at SS and
FF, in six sessions (func, shift, and scan_en free, at each corner).
Each session took 11 to 15 s. Its figures are listed below, in ps.

=========  =========  =========  ========  ========
Session    Setup WNS  Setup TNS  Hold WNS  Hold TNS
=========  =========  =========  ========  ========
func SS    -21.9      -21.9      +9.8      0.0
func FF    +119.7     0.0        -2.4      -11.0
shift SS   +2,736.3   0.0        +9.8      0.0
shift FF   +3,336.5   0.0        -13.7     -146.4
free SS    (not judged)          +9.8      0.0
free FF    (not judged)          -2.4      -11.0
=========  =========  =========  ========  ========

The clock figures, at SS without derates, are listed below.

=====================================  ===============  ===========
Figure                                 Measured         Target
=====================================  ===============  ===========
insertion, clk pin to any sink         562.9 ps         640 ps
skew across the engine                 55.2 ps          120 ps
skew within a slice, worst             19.9 ps          60 ps
tap arrivals                           233.1 to 248.5   250 ps
tap spread                             15.4 ps          15 ps
top registers against the slices'      +11.8 ps         30 ps
mean arrival
axil_clk registers against clk's       -23.3 ps         30 ps
=====================================  ===============  ===========

Every flop and every one of the 96 SRAMs is clocked, and every loaded
driver has parasitics. The boundary slack is at least 34.4 ps for
setup and 25.6 ps for hold in every mode and corner; the table of tap
arrivals and boundary hold slack is generated into doc/.

The flat misses are port paths and the tap spread. The flat run
counts the port budgets from the mean of all 84,717 clock pins, the
slices' included, which is 11.8 ps earlier than the top's own mean
from which sign-off's top run counts, so its output paths read later
(-21.9 ps at m_axis_tvalid) and its early ports shorter in hold. In
shift mode the register file's outputs are timed against clk, while
the axil_clk registers are clocked 23.3 ps before the clk registers,
which gives -13.7 ps of hold at s_axil_rdata and bvalid.

3 Other own checks
==================

The own checks of ``make signoff`` besides flat timing are listed
below.

==================================  ==========================================
Check                               Result
==================================  ==========================================
scan shift, slice                   4 chains of 2,253 flops pass
scan shift, engine                  36 chains of 1,029 to 3,832 flops pass
slice shares                        SLVT 5.2%, hold buffers 4.32%,
                                    utilization 61.9%: pass
engine shares                       SLVT 13.3%, hold buffers 6.90%, channels
                                    10.020 um: pass
equivalence, slice                  EQUIVALENT in 8 s
equivalence, placed top             EQUIVALENT in 7 s
equivalence, routed top             INCONCLUSIVE (exit 2) after 566 s, and
                                    again with the resets named (1,237 s)
                                    and in the settled mode
four-state smoke run                pass
==================================  ==========================================

The routed top's equivalence finds no partner in the RTL for the 93
copies of clock gates that the H-tree script makes, and leaves the
registers behind them unrelated. The sign-off command's own equiv and
rtl checks pass on the same netlist. The miss is listed in
signoff/pending.

4 Not checked
=============

The top's DRC ran the kit's deck on windows of the die, as the command
chooses. The H-tree's coupling on the west side, which the tap spread
points at, was not measured apart.
