.. ---------------------------------------------------------------------
.. 001_first_synthesis.rst: first synthesis of the slice and the top
.. ---------------------------------------------------------------------

=================================================================
Run 001: first synthesis of both levels
=================================================================

Both levels were synthesized from the RTL of the working tree on
commit 31741e8, before the RTL's own first commit. The slice was built
with LANES = 2 and ``constraints/msm_slice.sdc``. The engine top was
built with ``constraints/msm_engine.sdc`` and the slice as a black box,
so its figures leave out the eight slices. Both used the slow corner
(SS, 0.63 V, 100 C) of the LVT, RVT and SLVT libraries. The commands
were ``make slice-synth`` and ``make engine-synth``, and the tool's own
notes are in ``tools/logs/001_synthesis.txt``.

1 Results
=========

The cell counts are given in the following table against the plan's
estimates. Cells are standard cells, without the SRAMs and the slices.

==============================  ===========  ===========  ==========
Figure                          Slice        Top          Unit
==============================  ===========  ===========  ==========
cells, planned                  40,000       24,000
cells, first run                31,864       26,601
cells, after the fix below      31,678       26,601
registers                       8,356        12,468
cell area, from LEF             5,093        n/a          um2
SRAM macros                     12           0
SLVT share                      0.9          0.2          % of cells
LVT share                       13.2         3.5          % of cells
wall time                       5            3            s
==============================  ===========  ===========  ==========

The slice's count report read::

   top          msm_slice
   cells        31678
   flavour_L    4166  13.2 %
   flavour_R    27219  85.9 %
   flavour_SL   293  0.9 %
   macros       12

At two lanes the slice stays well under the planned 40,000 cells and
under the 80,000 of its limits, so LANES = 2 stands.

2 Cause and fix
===============

The first slice run read a worst slack of -133 ps with ideal clocks,
on paths from chg_valid to the ring controller's read base. Two things
added up. The spine inputs had a 350 ps budget, and synthesis counted
port delays from the clock pin, so that it added its own estimate of
the clock tree to inputs and took it from outputs. The budgets count
from the registers' mean clock arrival, so the synthesis script now
sets the clock latency to zero, and the spine budget was derived again
at 300 ps (the comment in ``constraints/msm_slice.sdc`` gives the
derivation). The estimate of the layout then met 666.7 ps with 1 ps to
spare, and the ideal-clock worst slack was -37 ps.

The slice figures before and after the fix are compared below.

=================================  ===========  ===========
Figure                             First run    After fix
=================================  ===========  ===========
spine input and output budget      350 ps       300 ps
clock latency in synthesis         estimated    zero
cells                              31,864       31,678
worst slack, ideal clocks          -133 ps      -37 ps
SLVT share                         1.7 %        0.9 %
=================================  ===========  ===========

3 Open points
=============

The slice reads chg_valid, chg_addr and pot_req straight from its
ports into about eight levels of logic (``chg_valid_now`` into the pass
controller), where the plan registers every slice input once. That
path needs about 400 ps after the port and sets the spine budget.

The top misses the clock by 47 ps by the estimate on a path from rst_n
to s_axis_tready through three gates. The stream-in unit ANDs the pin
into tready, and the locked budgets (300 ps in, 250 ps out) leave
97 ps for it. Registering the condition, or tready, removes the path.

No equivalence check was run on either netlist, and the engine top
was not placed.
