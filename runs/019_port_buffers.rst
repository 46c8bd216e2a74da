.. ---------------------------------------------------------------------
.. 019_port_buffers.rst: slice port buffers held through the repairs
.. ---------------------------------------------------------------------

=================================================================
Run 019: slice port buffers held through the repairs
=================================================================

Design review case 36 stood open after release 1.2. In the two slice
builds of runs 016 and 017 that changed the placement, the repair in
global placement turned the buffer of seq_xy_start into an inverter and
the setup repair at the tree stage rebuilt it into the AND2 behind the
port, and only the sign-off command's electrical check saw it::

  FAIL  electrical   12 of 13 items passed, 416 s
        fail port_buffers: 1 ports meet logic with no buffer or pad between: seq_xy_start

The top already gave every port a buffer after its tree-stage repair
and held them by dont_touch. The slice had no such step. This run
added one, in a form that leaves the layouts of release 1.2 as they
are, and then repeated the release run on the new commit.

1 Fix
=====

The top's loop moved to a file of its own, flow/port_buffers.tcl, and
the slice uses it as well:

- After the tree-stage repair (cts_post.tcl), a slice port whose net
  meets anything but one buffer or one inverter gets a BUFx4 buffer,
  held by dont_touch. The placement's repair leaves 12 of the slice's
  ports on a single inverter, which the sign-off command accepts as
  the port's buffer, so inverters are kept as they are.
- The global-route repair is the last stage that changes cells. A hook
  after it (grt_post.tcl) stops the flow on any port left without a
  buffer or inverter, so that the fault shows in the flow and in CI
  rather than at sign-off.

The first version held every slice port's buffer by dont_touch and
treated inverters as missing buffers. It added 12 buffers at the tree
stage, and without them (inverters accepted) the dont_touch alone still
changed the global-route repair, which then had fewer cells to size.
The builds' figures are compared with run 018's below.

=======================  ==============  ======================  ======================
Slice, flow reports      Run 018         every buffer held,      every buffer held,
                                         12 added                none added
=======================  ==============  ======================  ======================
setup at global route    +7.7 ps         not read                +2.0 ps
setup after routing      +12.5 ps        +8.1 ps                 +11.0 ps
hold after routing (SS)  +2.7 ps         +0.2 ps                 +1.7 ps
SLVT cells               6.9%            5.6%                    5.5%
=======================  ==============  ======================  ======================

Neither was kept. The landed version holds only the buffers that it
adds. On the current placement it adds none, and the routed DEF and
netlist of the slice and of the top are byte-identical to those of run
018 (slice DEF 3db1c7e9, top DEF fb8b1996 by SHA-256). The slice's GDS
differs only in the date fields of its library and structure headers.

2 The check on a bad database
=============================

The new hook was run on the slice's global-route database of this
build with one port buffer removed (rebuffer3776 on chg_addr[2], after
which the port met an AO32 directly). It stopped with::

  grt_post: 1 ports without a buffer after global routing: chg_addr[2]

Run on the same database after add_port_buffers, it inserted
port_buffer_chg_addr_2 (BUFx4) and passed. Both runs were made in a
scratch session and are not part of the flow. The fix has not yet met
a new placement of the slice, which is where case 36 arose.

3 Sign-off on the new commit
============================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=9`` ran as one
invocation from a clean checkout of commit d8fa5e3 in an empty build
folder, and ended with "signoff: every step passed" after 150 minutes.
CI ran on the same commit beside it. The lines of the sign-off command
that decide are these::

  PASS  electrical   13 of 13 items passed, 240 s
  SIGNOFF PASS msm_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
  PASS  drc          3 of 3 items passed, 6094 s
        note: the deck ran on 497 of the die's 2484 windows; --seed draws others
  SIGNOFF PASS msm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The lock check is not applicable in a checkout outside the workspace,
as in runs 014 and 018. Both levels' routed DEF are again those of run
018, and every figure equals run 018's, as listed below.

=======================  ==========================  ==========================
Figure                   msm_slice                   msm_engine
=======================  ==========================  ==========================
setup, worst             +14.2 ps                    +7.1 ps
hold, worst              +3.3 ps                     +2.6 ps
power at the workload    54.975 mW                   454.231 mW
static IR drop           0.245%                      0.748%
mutants                  28/30                       27/30
=======================  ==========================  ==========================

The own steps repeated run 018's figures as well: flat timing's tables
are identical to those of run 018 in doc/flat_timing.rst (setup +1.2 ps
at SS, hold +5.8 ps at FF), taps 231.3 to 245.4 ps (spread 14.1 ps),
skew 58.9 ps, the shares (slice SLVT 6.9%, hold buffers 4.34%,
utilization 62.0%; top SLVT 11.2%, hold buffers 3.99%, channels
10.0 um), the scan shift through 4 and 36 chains, and the four-state
run. The hand-off views were not rebuilt in this run. CI on d8fa5e3
passed in 35 min 49 s on a clean clone with an empty HOME, beside the
sign-off run at nine jobs, which is over the 30 minutes aimed at. On
the idle machine, CI of c0bbd0b (this record added to d8fa5e3) passed
in 25 min 5 s.
