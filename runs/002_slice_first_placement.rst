.. ---------------------------------------------------------------------
.. 002_slice_first_placement.rst: slice floorplan and first placement
.. ---------------------------------------------------------------------

=================================================================
Run 002: slice floorplan and first placement
=================================================================

The slice netlist of run 001 went through ``make slice-place``: the
floorplan generator, the stock ORFS floorplan and placement stages on
the router with the slow and fast corners, and a timing report at
placement with 5% derates and 20 ps of setup uncertainty at 666.7 ps.
The flops were swapped for scan flops after the floorplan. The chains
are not stitched. The router's notes are in
``tools/logs/002_slice_place.txt``.

1 Floorplan
===========

The die follows from the synthesized cell area. The generator expects
the routed cell area at 1.288 times the synthesized one (12% for scan,
15% for the tree, repair and taps) and sizes the core for 62% of the
rows. The height is set by the SRAM columns, three 42 um SRAMs and a
24 um port band, and the width by the area. The resulting sizes are
given below.

===============================  ======================
Item                             Value
===============================  ======================
die                              134.784 x 152.280 um
core margin                      1.08 um
column x, CHG and WK1            1.080 and 34.020 um
column x, WK2 and POT            84.024 and 116.984 um
column bottom y                  25.2 um
outer channels                   16.2 um
centre                           33.3 um
port band                        24.12 um
SRAM halo (rows kept away)       1.08 um
===============================  ======================

The die is 22 um narrower than the plan's 157 um, because the slice
has 31,678 cells where 40,000 were planned. The floorplan check
(``make slice-check``) passed on the placed slice: twelve SRAMs fixed
in their columns with pins towards the centre, no row or cell in a
halo, no row piece under 14 um, 712 spine pins on the south edge with
clk at x = 67.40 um (middle 67.39 um), 9 scan pins on the east edge,
8,356 scan flops with SE on the scan_en tree, and routing on M2 to M6.

2 Timing and area at placement
==============================

The stock placement stage repairs slew and load but not setup. The
first run ended at -39.1 ps. A setup repair and a second detailed
placement were added after the stage (``flow/msm_slice/place_repair.tcl``),
which brought the same netlist to -23.8 ps. A later RTL from the
working tree placed with positive slack. The runs are compared below.

==========================  ============  ============  ============
Figure                      First run     With repair   Later RTL
==========================  ============  ============  ============
setup WNS, slow             -39.1 ps      -23.8 ps      +15.9 ps
setup TNS, slow             -464.4 ps     -107.6 ps     0.0 ps
setup WNS, fast             +66.6 ps      +66.6 ps      +73.2 ps
hold WNS, fast (no repair)  -11.0 ps      -11.0 ps      -11.0 ps
cells after repair          40,241        40,249        40,066
cell area                   6,164 um2     6,012 um2     6,057 um2
utilization of the rows     58.3 %        56.9 %        57.0 %
SLVT share                  7.2 %         11.4 %        11.4 %
==========================  ============  ============  ============

The report of the run with repair read::

   setup WNS (slow)              -23.8 ps
   setup TNS (slow)             -107.6 ps
   hold WNS (fast)               -11.0 ps
   cells                         40249
   scan flops                     8356
   cell area                    6011.8 um2

The worst setup paths of that run, at the slow corner, are listed
below. All lie in the FIR lanes and the weight multiply, between
registers of the centre.

==========================================  ============================================  ========
Start                                       End                                           Slack
==========================================  ============================================  ========
g_lane[0].u_lane.product_carry[30]          g_lane[0].u_lane.total_sum[35]                -23.8 ps
g_lane[1].u_lane.result[1]                  u_weight_acc.g_lane[1].product_sum[16]        -20.9 ps
u_coef_store.weight_digit[3]                u_weight_acc.g_lane[0].product_sum[26]        -14.3 ps
g_lane[0].u_lane.pair[99]                   g_lane[0].u_lane.product_sum[168]             -12.3 ps
u_coef_store.weight_bias[5]                 u_weight_acc.g_lane[1].rounded[28]            -8.4 ps
==========================================  ============================================  ========

The hold misses of 11 ps are register to SRAM input paths in WK2
with ideal clocks. They are left to the hold repair after the clock
tree, for which the SRAM channels leave room.

3 Trials
========

Before the repair step was added, synthesis settings were tried on the
same RTL. None beat the first run, and the spread shows the draw of
synthesis rather than a trend. The trials are listed below.

==========================================  ==============  ==============
Synthesis setting                           Setup WNS       Setup TNS
==========================================  ==============  ==============
leakage price 0.3 (kept)                    -39.1 ps        -464 ps
leakage price 0.1                           -87.8 ps        -2,770 ps
leakage price 0.04                          -66.2 ps        -11,067 ps
price 0.3, 3% extra derate in synthesis     -55.3 ps        -1,949 ps
price 0.3, 6% extra derate in synthesis     -55.5 ps        -1,868 ps
==========================================  ==============  ==============

A stitched variant (``SCAN_STITCH=1``) on the later RTL built four
chains of 2,103 flops each, which the check traced from scan_in to
scan_out, and ended at -9.2 ps of setup slack.

4 Run time
==========

The whole slice, from RTL to the placed DEF and its reports, took
41 s on four threads: 5 s synthesis, 7 s floorplan stages and 24 s
placement stages.

5 Not checked
=============

The clock tree, routing and the ``signoff`` checks were not run, so the
constraints have not been held to the limits by ``--early`` yet. The
utilization target of 62% applies at routing and is only reported
here. The power grid gave 165 warnings of vias that do not fit where
an M5 strap meets the end of an SRAM's M4 supply bar; other straps
connect those bars, but the grid was not analysed for drop.
