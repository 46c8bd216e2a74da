.. ---------------------------------------------------------------------
.. 007_slice_to_gds.rst: slice routed clean, GDS and full sign-off
.. ---------------------------------------------------------------------

=================================================================
Run 007: slice to GDS and through the full sign-off
=================================================================

Run 006 left the slice routed with 96 hold misses on xbar_in and 8 M4
spacing violations. This run took the slice through ``make
slice-final`` (fill, final report, GDS merged with the SRAM layouts)
and through ``signoff run`` in full, three times, with the fixes below
between the runs. The layouts are from commit b940311 and the flow
repeats exactly at 4 threads.

1 Causes and fixes
==================

The xbar_in ports had a minimum input delay of 0, although every value
leaves the top's spine register through its clock-to-output and at
least two repeaters. The minimum is now 40 ps in both modes (the first
sign-off run still found the 96 paths failing hold in shift mode,
where the minimum had stayed 0), and the hold misses are gone.

The 8 M4 violations sat at the joints of stacked SRAMs. The SRAMs now
stand 0.48 um apart. The open gaps then let the router funnel wires
across a column, which overflowed the channel beside it (1 to 4
edges), so the gaps are closed to routing on M1 to M4, short of each
SRAM edge by 0.12 um.

Hold repair with buffers alone took 7.3% of the cell area. The HB
delay cells, which the platform's ``*xp*`` pattern bars, are now free
in layout, and the share fell to 4.1 to 4.3%. The tree builder took
one of them into the tree, which made a branch 60 ps late, so the tree
gets an explicit buffer list.

Hanging the SRAM clock pins on the register leaves left them up to
50 ps after the latest flop (the wire from the column edge to the
nearest leaf loaded the branch, 79 ps of slew), and the slice's skew
read 61 to 64 ps after routing. The SRAMs now keep the tree builder's
macro tree, and each gets a line of buffers until it is clocked within
half a stage of the flops' mean. Skew fell to 18 to 21 ps.

The slice had been sized to 62% of its rows, but the specification's
utilization counts cells and SRAMs over the core, which gave 73%. The
floorplan now sizes the core for 62% on that measure, with the routed
growth measured here (1.22 times the synthesized cell area): 159.9 x
153.4 um instead of 136.5 x 153.4 um.

The static drop was 0.80% at the SRAM clock buffers with M5 at 5.4 um
and M7 at 10.8 um, against the slice's share of 0.5%. M7 at 5.4 um alone
left 0.556% at the outer SRAMs, whose supply bars meet only the M5
straps. With M5 at 2.7 um too the drop is 0.352%.

2 Results
=========

The routed slice of commit b940311 is summarized below, from ``make
slice-report``. Timing includes the 5% derates and the uncertainties.
Insertion is the propagated latency at the slow corner without
derates, from the clk pin.

====================================  ============  ============
Figure                                Run 006       Run 007
====================================  ============  ============
slice                                 136.5 x 152.3 159.9 x 153.4
setup WNS, slow                       +12.3 ps      +10.9 ps
hold WNS, fast                        -20.6 ps      +4.4 ps
insertion to flops                    276 to 309    300 to 321
insertion to SRAMs                    291 to 316    304 to 313
skew, flops and SRAMs                 40.7 ps       20.8 ps
hold buffer area, share of cells      6.9 %         4.3 %
SLVT cells                            5.2 %         5.2 %
overflow                              0             0
router DRC violations                 8             0
====================================  ============  ============

The sign-off runs are listed below. Each ran in full, with ``-j 4``.

=====  ===============================  =======================================
Run    Layout                           Verdict
=====  ===============================  =======================================
1      slice of 136.5 um, M7 10.8 um     FAIL: slack (shift hold on 96 xbar_in
                                        paths, -25.1 ps), ir (0.80%), record
2      slice of 159.9 um, M7 5.4 um      FAIL: ir (0.556%); 26 checks passed
3      M5 2.7 um as well, commit        SIGNOFF PASS, 27 checks passed, 6 not
       b940311                          applicable
4      the same layout, streamed again  SIGNOFF PASS, 27 checks passed (for
                                        the top's levels check, run 009)
=====  ===============================  =======================================

The verdict lines of the third run, recorded with ``--record`` into
runs/signoff.csv, are given below.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         2 of 2 items passed, 0 s
  N/A   frozen       the configuration freezes nothing
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 16 s
  PASS  size         2 of 2 items passed, 24 s
  PASS  grid         7 of 7 items passed, 25 s
  PASS  structure    6 of 6 items passed, 27 s
  PASS  design       14 of 14 items passed, 48 s
  PASS  lvs          7 of 7 items passed, 86 s
  PASS  equiv        6 of 6 items passed, 136 s
  PASS  crossings    2 of 2 items passed, 232 s
  PASS  macros       7 of 7 items passed, 263 s
  PASS  parasitics   3 of 3 items passed, 350 s
  PASS  electrical   13 of 13 items passed, 350 s
  PASS  slack        36 of 36 items passed, 352 s
  PASS  corners      11 of 11 items passed, 352 s
  PASS  rtl          6 of 6 items passed, 583 s
  PASS  coverage     3 of 3 items passed, 683 s
  PASS  power        3 of 3 items passed, 699 s
  PASS  ir           2 of 2 items passed, 757 s
  PASS  routing      6 of 6 items passed, 772 s
  PASS  exceptions   3 of 3 items passed, 825 s
  PASS  constrained  19 of 19 items passed, 825 s
  PASS  clocks       10 of 10 items passed, 826 s
  PASS  sdc          20 of 20 items passed, 826 s
  PASS  bench        14 of 14 items passed, 884 s
  PASS  gatesim      22 of 22 items passed, 1062 s
  PASS  drc          3 of 3 items passed, 1142 s
  PASS  mutants      2 of 2 items passed, 1227 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS msm_slice: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures include a static drop of 0.352% on VSS (0.317% on VDD),
setup slack +12.7 ps and hold slack +5.0 ps over both modes and all
corners, 97.8 mW on the workload, and 27 of 30 mutants and 20 of 20
control mutants caught. Its DRC ran the kit's deck on 55 of the die's
272 windows, as the command chooses.


3 Not checked
=============

The three surviving mutants are a clock inverted at one clock gate's
pin (msm_clock_gate.sv line 12), a reset constant of the ring
controller's state (msm_ring_ctrl.sv line 214) and the strip
controller's read_active cleared to the wrong value (msm_strip_ctrl.sv
line 106). No bench stimulus was written for them in this run.


The routed slice's netlist holds INVxp33 cells, which the layout's list
of cells kept out bars; a step of the router inserts them regardless.
They are cells of the kit, and no check objects to them, but the cause
was not found.
