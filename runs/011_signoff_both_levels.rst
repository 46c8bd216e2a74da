.. ---------------------------------------------------------------------
.. 011_signoff_both_levels.rst: full sign-off of both levels, flat timing
.. ---------------------------------------------------------------------

=================================================================
Run 011: full sign-off of both levels and flat timing
=================================================================

Both levels were built from a clean build folder at commit 1581d8e,
the state of pass 13 of run 010, and the sign-off command ran in full
on each, the slice and the top side by side with ``-j 4`` each. The
project's own checks of ``make signoff`` then ran on the layouts and
parasitics that the command wrote. CI ran in a clean clone of the same
commit at the same time: ``make check`` passed in 36 minutes 45
seconds, with the routed top at +4.0 ps setup and +1.8 ps hold on the
flow's extraction, the routed slice and the placed top proved
equivalent to the RTL, and the routed top's proof INCONCLUSIVE, which
signoff/pending lists.

1 Sign-off of the slice
=======================

The slice gave SIGNOFF PASS, 28 checks passed, in 23 minutes: +12.7 ps
setup at SS and +5.0 ps hold at FF, as in run 007, on the same layout.
Its static drop is 0.352% of its 0.5% share, coverage 99.7% of lines
and 99.6% of branches, and the mutant check caught 27 of 30 and 20 of
20 in control logic, with the three survivors of run 007.

2 Sign-off of the top
=====================

The run took 93 minutes, most of it in DRC (497 of the die's 2,484
windows, as the command chooses) and mutants. Its verdict lines are
given below.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 33 s
  PASS  size         2 of 2 items passed, 33 s
  PASS  structure    7 of 7 items passed, 40 s
  PASS  design       14 of 14 items passed, 67 s
  PASS  equiv        6 of 6 items passed, 75 s
  PASS  grid         7 of 7 items passed, 249 s
  PASS  crossings    2 of 2 items passed, 312 s
  PASS  parasitics   3 of 3 items passed, 420 s
  PASS  electrical   13 of 13 items passed, 420 s
  PASS  corners      11 of 11 items passed, 425 s
  OPEN  slack        35 of 36 items passed, 425 s
  PASS  coverage     3 of 3 items passed, 636 s
  PASS  lvs          7 of 7 items passed, 731 s
  PASS  rtl          6 of 6 items passed, 856 s
  PASS  macros       7 of 7 items passed, 858 s
  PASS  exceptions   3 of 3 items passed, 884 s
  PASS  clocks       16 of 16 items passed, 884 s
  PASS  constrained  19 of 19 items passed, 884 s
  PASS  sdc          21 of 21 items passed, 885 s
  PASS  bench        15 of 15 items passed, 937 s
  PASS  routing      6 of 6 items passed, 980 s
  PASS  power        4 of 4 items passed, 1137 s
  PASS  ir           2 of 2 items passed, 1375 s
  PASS  gatesim      22 of 22 items passed, 1472 s
  PASS  mutants      2 of 2 items passed, 3108 s
  PASS  drc          3 of 3 items passed, 5593 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        1 of 1 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL msm_engine (not signed off): 28 passed; failed: levels; open: slack; not applicable: frozen, antenna, rebuilt, faults

The levels check ran as the top's run began, when the slice's run,
started beside it, had emptied its folder and not yet written its
verdict, so it found no run of the slice on that GDS. Once the slice's
run had given SIGNOFF PASS, ``signoff run --only levels`` on the top
passed (1 of 1 items). With both levels run one after the other, as
``make signoff`` does, the check reads the slice's verdict.

The one open item is setup at SS in func: -0.4 ps on one endpoint,
from m_axis_tready to the enable of the output register's clock gate
(u_stream_out.u_out_gate). The gate is clocked about 165 ps before the
register from which the port budgets count and needs 51 ps of setup,
and the output FIFO stands 120 to 240 um east of the pin. The flow's
extraction read this path 4 to 8 ps better than the command's in the
passes of run 010, so the ECO's aim above met did not carry over.

The port buffers and the hold at FF in both modes, which failed in run
009, pass: every port meets a buffer, and the worst hold is +0.4 ps,
on the paths from the register file into the level store that failed
before.

The static drop of the top is 0.589% on VDD and 0.536% on VSS of its
1.5% share, fed over all of its 186 M9 pin shapes as the command does
by default, not from bump locations. The DRC deck found 474,678
markers in 14 rules that stock blocks break too, which the command
does not judge, and none in any other rule. Coverage is 99.8% of lines
and 99.5% of branches. The mutant check passes its bars, with 27 of 30
caught and 18 of 20 in control logic. Its survivors, which want better
tests, are a point select of the stage ring stuck at 1
(msm_stage_ring.sv, line 159), an inverted slice index bit in the
y-mask position (msm_slice.sv, line 157) and the WK1 read request
stuck at 1 (msm_pass_ctrl.sv, line 441). Power at TT on the workload
is 20.9 mW for the top's own cells, with each slice counted at the
97.8 mW of its own run.

3 Own checks
============

The own checks of ``make signoff`` are listed below. Flat timing read
the top's netlist and the slice's netlist for each of the eight
instances with each level's SPEF, one session a mode and corner.

==================================  ==========================================
Check                               Result
==================================  ==========================================
flat setup, func SS                 -0.7 ps on one path, out_data[124] to
                                    m_axis_tdata[124] (listed)
flat hold, func, shift and free,    met, worst +0.5 ps at FF
SS and FF
flat boundary slack                 setup at least 18.4 ps (out of u_slice3
                                    at SS), hold at least 26.3 ps (into
                                    u_slice1 at FF)
insertion, clk pin to any sink      560.7 ps (640 ps)
skew across the engine              51.7 ps (120 ps)
skew within a slice, worst          19.9 ps in u_slice7 (60 ps)
tap arrivals and spread             230.5 to 242.6 ps, 12.0 ps (250, 15 ps)
top registers against the slices'   +11.7 ps (30 ps)
mean arrival
axil_clk registers against the      +14.3 ps (30 ps)
top's clk registers
scan shift, slice                   4 chains of 2,253 flops pass
scan shift, engine                  36 chains of 1,029 to 3,832 flops pass
slice shares                        SLVT 5.2%, hold buffers 4.32%,
                                    utilization 61.9%: pass
engine shares                       SLVT 13.0%, hold buffers 6.82%, channels
                                    10.020 um: pass
four-state smoke run                passes
==================================  ==========================================

The flat setup miss is an output port path. The flat run counts the
port budgets from the mean of all 84,717 clock pins, the slices'
72,192 included, which lies 11.7 ps before the top's own registers'
mean, from which the top's sign-off counts. The table of tap arrivals
and boundary hold slack is generated into doc/ from this run.
