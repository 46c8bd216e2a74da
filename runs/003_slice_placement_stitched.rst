.. ---------------------------------------------------------------------
.. 003_slice_placement_stitched.rst: slice placement with stitched chains
.. ---------------------------------------------------------------------

=================================================================
Run 003: slice placement with stitched scan chains
=================================================================

The committed slice RTL went through ``make slice-check`` on commit
3fa60b0: synthesis, the floorplan, scan flops swapped in after the
floorplan, four chains stitched by location after global placement,
placement with setup repair, and the floorplan and scan check.

1 Cause
=======

The first CI placement gate counted 9,012 unconstrained endpoints in
``check_setup``. Every one was the SI pin of a scan flop, left open
because the chains were not stitched. Stitching is now part of the
placement stage. In the same round the flow's constraints bound the
paths from scan_en by the shift cycle (3,500 ps), since scan_en is a
constant in functional sign-off and is timed at 5,000 ps in shift.

2 Results
=========

The figures of the placed slice at the slow corner, with 5% derates
and 20 ps of setup uncertainty, are given below against run 002.

==========================  =============  =============
Figure                      Run 002        Run 003
==========================  =============  =============
setup WNS, slow             -23.8 ps       +18.3 ps
setup TNS, slow             -107.6 ps      0.0 ps
setup WNS, fast             66.6 ps        90.2 ps
hold WNS, fast (no tree)    -11.0 ps       -3.2 ps
cells after placement       40,249         38,593
cells after synthesis       31,678         32,037
SLVT share                  11.4 %         4.4 %
scan flops                  8,356          9,012
check_setup findings        not counted    0
utilization of the rows     not given      55.9 %
==========================  =============  =============

The summary read::

   setup WNS (slow)               18.3 ps
   setup TNS (slow)                0.0 ps
   hold WNS (fast)                -3.2 ps
   cells                         38593
   check_setup lines                 0
   placement faults                  0
   unconnected supply pins           0

3 Not checked
=============

Hold is not judged at placement, since there is no clock tree yet.
Utilization is 55.9% of the rows against the 62 +- 2% target, which
holds at routing, after the tree and repair have added their cells.
The early sign-off check of the constraints and taps passed on this
DEF (lock, placement, exceptions, constrained, sdc).
