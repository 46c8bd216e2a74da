.. ---------------------------------------------------------------------
.. 006_slice_clock_tree_and_route.rst: slice clock tree and routing
.. ---------------------------------------------------------------------

=================================================================
Run 006: clock tree and routing of the slice
=================================================================

The placed slice of run 003 was taken through the clock tree, global
routing and detailed routing with ``make slice-route``, with the
tree's skew bound of 50 ps set in the tools' make include. The stages are content-hashed like the
earlier ones (``slice-cts``, ``slice-grt``, ``slice-route``), and
``make slice-report`` prints the summary of each. Detailed routing
starts only from a global route without overflow whose setup WNS at
the slow corner is -25 ps or better.

The SRAM clock pins are taken off the clock net before the tree is
built, so that the tree builder does not give them a macro tree of
their own. After the tree, each SRAM gets a copy of the nearest leaf
buffer of its own branch, driven by the input net of that buffer. The
clock wire is estimated as M5 and routed on M4 to M6. The constraints
are read again once the tree exists, so that the port budgets count
from the registers' mean arrival, and setup and hold are then repaired
at both corners with a hold margin of 5 ps. Global routing holds back
10% of each layer instead of the platform's 25%.

1 Cause and fix
===============

The first tree hung each SRAM clock pin directly on the leaf net of
the nearest flop. Eight of the twelve SRAMs landed on branches behind
clock gates, although their own clock is ungated, and the 25 fF clock
pin slowed each leaf that it joined. The SRAMs were then clocked up to
355 ps after the edge (derates included), against 259 ps for the
earliest flop. The copied leaf buffer keeps each SRAM on the branch of
its own clock net and within the flops' spread.

With the platform's 25% reduction, 9 gcell edges stayed over capacity
after repair, all at the pin edges of the SRAM columns and under the
M6 straps. With 15 to 20%, 1 to 4 edges remained. At 10% on every
layer the global route had no overflow.

A hold margin of 10 ps took 5,865 hold buffers (7.5% of cell area)
by global routing. At 5 ps it took 5,370 (6.9%). About 2,000 of them
end on scan inputs, where a chain links neighbouring flops directly
from QN to SI, and about 650 on SRAM inputs, whose hold time is
50 ps.

The tree's skew bound is an option of the router's own, so it is
kept out of the flow settings and given on the command line. Without
it the tree spends skew on data paths. That cut the worst hold miss to
-6.9 ps but spread the clock over 83 ps at global route and 63 ps
after routing, above the slice's 60 ps, and setup ended at -7.6 ps.
Both columns below come from the flow before the SRAM clock buffers
were joined to the supplies, which moved the routed figures by up to
1.2 ps.

=====================================  ==============  ==============
Routed slice                           no skew bound   bound of 50 ps
=====================================  ==============  ==============
setup WNS, slow                        -7.6 ps         +13.5 ps
hold WNS, fast                         -6.9 ps         -21.3 ps
skew, flops and SRAMs, global route    83.0 ps         54.1 ps
skew, flops and SRAMs, routed          63.3 ps         41.7 ps
hold buffers                           5,511           5,381
=====================================  ==============  ==============

2 Results
=========

The figures of each stage are given below. Timing includes the 5%
derates and the uncertainties of the constraints. Parasitics are
estimated as M5 clock wire after the tree, from the global routes
after global routing, and extracted after detailed routing.
Insertion is the propagated latency at the slow corner without
derates, from the clk port (the tap at the middle of the south edge)
to each clock pin. Run times are wall clock on 4 threads.

====================================  ============  ============  ============
Figure                                Clock tree    Global route  Routed
====================================  ============  ============  ============
setup WNS, slow                       +6.9 ps       +10.7 ps      +12.3 ps
setup TNS, slow                       0.0 ps        0.0 ps        0.0 ps
hold WNS, fast                        -15.8 ps      -18.6 ps      -20.6 ps
hold TNS, fast                        -1,351.3 ps   -1,524.2 ps   -1,744.9 ps
hold WNS, slow                        -29.4 ps      -33.6 ps      -35.9 ps
insertion to flops                    291 to 321    293 to 339    276 to 309
insertion to SRAMs                    312 to 334    313 to 346    291 to 316
skew, flops and SRAMs                 43.0 ps       52.9 ps       40.7 ps
clock buffers                         446           446           446
hold buffers                          4,322         5,370         5,370
hold buffer area, share of cells      5.6 %         6.9 %         6.9 %
SLVT cells                            5.0 %         5.2 %         5.2 %
cells                                 39,854        40,903        40,903
cell area                             6,401 um2     6,494 um2     6,494 um2
overflow                              n/a           0             0
router DRC violations                 n/a           n/a           8
run time of the stage                 15 s          11 s          20 s
====================================  ============  ============  ============

The whole chain from the placed slice took 56 s, reports included.
The summaries and reports are in build/msm_slice/cts, grt and route.

3 Failed and not checked
========================

Hold fails on 96 endpoints at both corners, all of them xbar_in ports
into the turn port registers (u_turn_port). The worst routed path at
the fast corner is listed below.

::

  139.4  139.4   clock network delay (propagated)
    0.0  139.4 v input external delay
    3.3  142.7 v xbar_in[3] (in)
   12.3  155.0 v input366/Y (HB1xp67_ASAP7_75t_SL)
   10.6  165.6 v _54208_/Y (AO21x1_ASAP7_75t_L)
  170.3  170.3   clock network delay (propagated)
    8.0  178.3   clock uncertainty
    7.9  186.2   library hold time
                 -20.6   slack (VIOLATED)

These ports get a maximum input delay of 500 ps and a minimum of
0 ps at the mean arrival. The reference pin takes the early derate
and the capturing flop the late one, with no reconvergence credit
between them, so about 15 ps of the gap at the fast corner is derate.
After the tree, the worst of these registers at the slow corner
(u_turn_port.g_position[7].value_q[19]) had 22.3 ps of setup slack
and -29.4 ps of hold slack. Their sum is negative, so no delay on the
path or shift of its clock closes both. The window has to come from
the constraints (a minimum input delay for xbar_in that counts the
top's multiplexer and spine register), not from the slice.

The router left 8 M4 spacing violations, one at each joint of two
stacked SRAMs on the pin edge (x = 17.8, 50.7, 85.7 and 118.7 um, at
y = 67.2 and 109.2 um). Each is the wire on the upper SRAM's lowest
pin (rd_out[0], 60 nm above its edge) against the lower SRAM's M4
obstruction, because the SRAMs of a column abut. A gap of one row
between them, or a routing blockage at the joints, should clear them,
but that changes the floorplan and was not tried.

The constraints written after the tree keep the reference pin that
was chosen there, so global routing and the routed report still count
the port budgets from that pin, while the mean flop arrival moved from
302.5 ps to 292.1 ps. Sign-off was not run on the routed slice, and no
GDS was written. The flow's antenna check found no violation after
global and after detailed routing.
