.. ---------------------------------------------------------------------
.. 017_sram_pin_vias.rst: supply vias beside the SRAM pins
.. ---------------------------------------------------------------------

=================================================================
Run 017: supply vias beside the SRAM pins, M4 spacing
=================================================================

Run 016 left one item of release 1.2 open: the top's DRC found 32
markers of M4.S.2 inside the slices, each between the M4 pad of a
macro-grid VIA45 at slice x = 52.655 um and a signal M4 wire that the
router starts at a WK1 SRAM pin (x = 52.714 um with its end extension),
36 nm apart against the deck's 40 nm. This run tried two more fixes in
the slice, both in builds of their own from the layouts of commit
4637224, and landed the second as commit 0c9893b.

1 Cause
=======

A query of the slice's database before global routing found the vias
within 40 nm of each SRAM's pin band, which is the band of its signal
pins widened by 40 nm on each side. Only the WK1 column has any: its
pin edge lies under a VSS strap, and the macro grid joins each VSS bar
of the SRAM to that strap, 55 vias on each of the three SRAMs. The
other columns have none. The SRAM's LEF covers the
macro with an M4 obstruction, and the router keeps the LEF's 36 nm to
the via pad beside it.

2 Second attempt: vias removed with the power grid
==================================================

A hook after the power grid (POST_PDN_TCL) removed the 165 vias. The
routed slice then had no wire end within 40 nm of a supply via pad
(27 before, by a count over the routed DEF), but the placement came
out different (38,670 components in the placed DEF against 38,758),
and the quick sign-off of the slice failed two checks::

  FAIL  electrical   12 of 13 items passed, 416 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: seq_xy_start
  FAIL  slack        34 of 36 items passed, 416 s
        fail hold/func/FF: -0.003329 ns (at least 0), chg_data[70] to chg_wdata[70]$_DFF_P_/D

The flow's routed report read hold +0.2 ps at FF and setup +5.5 ps at
SS. Read stage by stage, the port's net drove an AND2 after I/O
placement, an inverter that global placement's repair had put in
(rebuffer3643) through the placement stage, and an AND2 again
(remap4444) after the setup repair of the tree stage, which had
rebuilt that logic. Attempt 1 in run 016 lost the buffer of
chg_addr[6] in the same way. The build was stopped before the top was
finished and not landed. The port buffer's loss is kept in the design
review as an open case, to be fixed with the next change of the slice's
placement.

3 Third attempt: vias removed before global routing
===================================================

The same removal (flow/msm_slice/pin_vias.tcl) runs in the slice's
global-route stage instead, so that placement and the tree are those of
run 015. The COMPONENTS section of the placed DEF equals that of
commit 4637224 byte for byte, and the stage log reads::

  Removed 165 M4-M5 vias beside the pins of 12 SRAMs.

The routed slice has no wire end within 40 nm of a supply via pad.
The flow's routed report and the sign-off command on the new layouts
are compared with run 016 below.

===============================  =================  =================
Figure                           run 016            run 017
===============================  =================  =================
wire ends 36 nm from a via pad   27 a slice         0
slice, flow routed setup (SS)    not kept           +12.5 ps
slice, flow routed hold (FF)     not kept           +8.2 ps
slice, sign-off setup (SS)       +14.2 ps           +14.2 ps
slice, sign-off hold             +3.3 ps            +3.3 ps
slice, power at the workload     54.975 mW          54.975 mW
top, flow routed setup (SS)      +9.3 ps            +9.3 ps
top, sign-off setup (SS)         +7.1 ps            +7.1 ps
top, sign-off hold (FF)          +2.6 ps            +2.6 ps
top, power at the workload       454.2 mW           454.2 mW
===============================  =================  =================

The quick sign-off of the slice (slack, electrical, clocks, power)
passed, and the record of both levels (size, placement, slack, power,
routing, constrained, exceptions, structure) passed with figures equal
to those in runs/signoff.csv, so the file did not change. The top was
rebuilt on the new slice, and its routed report gave the same setup
(+9.3 ps) and hold buffers (4,353) as the layouts of run 015.

4 Not checked in this run
=========================

The slice's and the top's DRC, LVS, IR drop and antenna checks were not
run here. They are part of the release run of commit 0c9893b, which
decides the item.
