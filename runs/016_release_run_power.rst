.. ---------------------------------------------------------------------
.. 016_release_run_power.rst: release run of the gated layouts
.. ---------------------------------------------------------------------

=================================================================
Run 016: release run of the gated layouts, M4 spacing at the top
=================================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7`` ran from a clean
checkout of commit d1d3940 in an empty build folder. Both levels were
rebuilt first, and their DEFs equal those of run 015 byte for byte
(the slice also in a CI clone of the same commit). The slice gave
SIGNOFF PASS under the release bars. The top passed 28 checks and
failed drc, so the run ended with ``signoff: failed: signoff-engine``.
Every own step of ``make signoff`` passed on the same layouts. Release
1.2 is therefore not signed off, and it was not tagged.

1 Sign-off of both levels
=========================

The verdicts and the main figures of the run are listed below.

=======================  ====================================  ====================================
Figure                   msm_slice                             msm_engine
=======================  ====================================  ====================================
verdict                  SIGNOFF PASS, 28 checks               SIGNOFF FAIL, 28 passed, drc failed
setup, worst             +14.2 ps (SS)                         +7.1 ps (func, SS)
hold, worst              +3.3 ps                               +2.6 ps (FF)
power at the workload    54.975 mW (goal 67 mW)                454.231 mW (goal 560 mW)
workload energy          592.0 nJ                              4,891.6 nJ
static IR drop           0.245% VDD, 0.215% VSS (limit 0.5%)   0.748% VDD, 0.672% VSS (limit 1.5%)
clock skew, port skew    18.7 ps, 10.5 ps                      52.4 ps, 39.5 ps
mutants                  28/30, 19/20                          27/30, 19/20, 6 set aside
record                   17 of 17 within the record            17 of 17 within the record
=======================  ====================================  ====================================

The top's drop is 0.58 points lower than in release 1.1 (1.331%),
because the slices now count at 55.0 mW each in place of 97.8 mW.

The top's drc check reported::

  FAIL  drc          3 of 4 items passed, 7064 s
        fail rule/M4.S.2: 32 of 'Min. horizontal spacing between M4 : 40nm' at (57.86, 267.17)
             in msm_engine, (57.90, 267.17) in msm_engine, (227.97, 85.55) in msm_engine and
             29 more; stock blocks have none
        note: the deck ran on 497 of the die's 2484 windows; --seed draws others

2 The M4 spacing markers
========================

All 32 markers lie inside slices (u_slice1, 2, 4 and 5 among the
windows drawn), at slice x = 52.68 to 52.71 um, the pin edge of the WK1
SRAMs, in pairs 36 nm apart. Read in the merged GDS, each pair is the
gap between the M4 pad of a VIA45 at slice x = 52.655 um and the end of
a signal M4 wire that starts at x = 52.726 um (52.714 um with its end
extension). The VIA45 belongs to the slice's macro grid, which joins
the SRAMs' M4 supply pins to an M5 strap that runs along the SRAM's pin
edge. The wires leave the SRAM's pins to the right, away from it. The
router keeps the technology LEF's 36 nm, and the kit's deck asks 40 nm.

A count over the routed slice DEF (signal M4 wire ends within 40 nm of
a VIA45 pad of a supply net, on the same track) found 27 such ends in
the slice of this release, on WK1's data, address and control pins,
and none in the slice of release 1.1, where the router reached the
same pins otherwise. The slice's own release run drew other windows
and passed, so the check that caught them is the top's. The item
stands in signoff/pending with this cause. The fix to try is to set
the macro grid's M5 strap off the SRAM pin edge, so that no supply via
lands within reach of a pin's wire end. It changes the slice's layout,
so it needs the full sequence again: both levels rebuilt, recorded and
signed off.

A first attempt moved each inner column by whole sites until no M5
strap lay within 0.25 um inside its pin edge or over it (WK1 from
x = 36.018 to 35.802 um, WK2 unchanged), in a build of its own that was
not committed. The count above then found no such wire end in the
routed slice, and the slice's sign-off drc (same windows as its release
run) and slack passed (setup +9.2 ps, hold +4.9 ps). Its electrical
check failed on one input port, chg_addr[6], which met logic without a
buffer, and the top built on that slice read -5.4 ps of setup at SS in
the flow's routed report, which CI's route gate would fail. The change
was therefore not landed, and the attempt counts as the first of the
three.

3 Own checks
============

The steps of ``make signoff`` after the sign-off command all passed.
Flat timing read setup +1.2 ps at SS and hold +9.0 ps at SS and +5.8 ps
at FF in func, shift and free, boundary setup 12.2 ps and hold
15.4 ps, insertion 576.1 ps, skew 58.9 ps across the engine and
24.2 ps in the worst slice, taps 231.3 to 245.4 ps (spread 14.1 ps),
top registers +8.2 ps from the slices' mean and axil_clk -6.9 ps from
the top's clk registers. The shares read, for the slice, SLVT 6.9%,
hold buffers 4.34% and utilization 62.0%, and for the top SLVT 11.2%,
hold buffers 3.99% (4,353 cells) and channels of 10.002 um. The scan
shift through all 40 chains and the four-state run passed.

4 Views
=======

``make views`` then ran on this run's databases and wrote 35 files.
All twelve mode SDCs (two levels, two modes, SS, TT and FF) passed the
standalone check with no port's slack differing from the mode file,
and the engine's Liberty passed its check against flat timing.

5 CI
====

CI of commit d1d3940 in a clean clone with an empty HOME failed at the
top's placement gate (-72.7 ps of setup with ideal clocks, on rst_n
into u_stream_in.port_ready), which the later stages close. Commit
0eda35e lists that figure in signoff/pending, and CI of that commit
passed in 27 min 56 s beside this release run, with both equivalence
steps of the top and the slice's EQUIVALENT.
