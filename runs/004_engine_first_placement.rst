.. ---------------------------------------------------------------------
.. 004_engine_first_placement.rst: first placement of the engine top
.. ---------------------------------------------------------------------

=================================================================
Run 004: first placement of the engine top
=================================================================

The engine top was placed with ``make engine-place``: synthesis with
the slice as a black box, a slice abstract from the placed slice of
run 003 (LEF, and Liberty written one corner a session), the
floorplan with the eight slices, pins and the power grid up to M9,
placement with setup repair, and a report at the slow corner.

1 Cause and fix
===============

The first placements missed the clock by up to 321 ps. Every failing
path ran between the scan ports on the east edge and the far slices,
about 570 um away: scan_en to the slices' scan_en pins, the slices'
scan outputs to scan_out, and scan_in to the slices' scan inputs. In
functional sign-off scan_en is a constant, but the slices' timing
views cannot see that their scan pins are then unused. The engine now
ANDs the slices' scan inputs and its scan outputs with scan_en, and
the flow bounds the paths from scan_en and the scan ports by the shift
cycle. An earlier RTL also drove s_axis_tready and m_axis_tvalid
through a gate from rst_n, a port-to-port path of under 100 ps. Both
now close from a register at the first edge that samples rst_n low,
and the interface specification says so.

2 Results
=========

The figures at the slow corner, with 5% derates and 20 ps of setup
uncertainty, are given below.

==========================  =============  =============
Figure                      First run      Commit d514166
==========================  =============  =============
setup WNS, slow             -320.7 ps      +34.1 ps
setup TNS, slow             -5,140.3 ps    0.0 ps
setup WNS at global route   -306.9 ps      +32.2 ps
worst endpoint              scan_out[3]    s_axil_wready
congested route cells       70             51
top cells after synthesis   26,371         26,371
drop, top cells only        0.54 %         0.40 %
==========================  =============  =============

The die is 586.008 x 354.780 um with 10.044 um channels and a spine of
50.22 um. The top's cells lie in the spine and the channels. The
congested global-route cells have free tracks left after the 25%
reduction and cluster at the spine centre, where the crossbar wiring
converges.

3 Not checked
=============

The fast corner, hold, the clock tree, routing and the GDS are later
work. The drop figure counts the top's own cells at default activity
and leaves out the slices' current, so it is no sign-off figure. The
flow's full KLayout deck on the power grid did not finish in 47
minutes and was stopped.

The router's placement repair, which times clock-gate enables against
the tree still to come, ended with one miss that the report above does
not show: the enable of the level store's clock gate
(``u_level_store.u_gate.u_icg/ENA``) at -73.3 ps. The slice's repair
left its ring-register gate enable at -8.2 ps in the same way. Both are
to be judged again once the trees are built.
