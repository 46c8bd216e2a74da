.. ---------------------------------------------------------------------
.. 018_release_run_1_2.rst: release run of release 1.2
.. ---------------------------------------------------------------------

=================================================================
Run 018: release run of release 1.2
=================================================================

``make signoff SIGNOFF_ARGS=--release SIGNOFF_JOBS=7`` ran from a clean
checkout of commit 0c9893b in an empty build folder. Both levels were
rebuilt first. The slice's routed DEF equals that of run 017 byte for
byte, so the flow repeated exactly from the clean checkout. The slice
gave SIGNOFF PASS under the release bars. The top passed 28 checks, and
its drc found no marker of M4.S.2 or of any other judged rule, but the
check failed on the row that signoff/pending still held for M4.S.2::

  FAIL  drc          3 of 4 items passed, 7268 s
        fail pending/rule/M4.S.2: nothing fails under the pending row msm_engine:drc:rule/M4.S.2: remove the row
        note: the deck ran on 497 of the die's 2484 windows; --seed draws others
        note: 476410 markers lie in 14 rules that stock blocks break too, and are not judged

Commit bbbda5d removes the row and changes nothing else that the flow
or the sign-off command reads.

1 Sign-off of both levels
=========================

The verdicts and the main figures of the run on commit 0c9893b are
listed below.

=======================  ====================================  ====================================
Figure                   msm_slice                             msm_engine
=======================  ====================================  ====================================
verdict                  SIGNOFF PASS, 28 checks               SIGNOFF FAIL, 28 passed, drc failed
                                                               on the stale pending row only
DRC markers judged       0 (55 of 272 windows)                 0 (497 of 2,484 windows)
setup, worst             +14.2 ps (SS)                         +7.1 ps (func, SS)
hold, worst              +3.3 ps                               +2.6 ps (FF)
power at the workload    54.975 mW (goal 67 mW)                454.231 mW (goal 560 mW)
workload energy          592.0 nJ                              4,891.6 nJ
static IR drop           0.245% (limit 0.5%)                   0.748% (limit 1.5%)
clock skew, port skew    18.7 ps, 10.5 ps                      52.4 ps, 39.5 ps
mutants                  28/30, 19/20                          27/30, 19/20, 6 set aside
record                   17 of 17 within the record            17 of 17 within the record
=======================  ====================================  ====================================

Every figure equals that of run 016. The slice's IR drop did not move
to the third decimal with the 165 vias removed, since each VSS bar of a
WK1 SRAM keeps its vias to the other straps that cross it.

2 Own checks
============

The steps of ``make signoff`` after the sign-off command all passed,
with the figures of run 016. Flat timing read setup +1.2 ps at SS and
hold +9.0 ps at SS and +5.8 ps at FF in func, shift and free, boundary
setup 12.2 ps and hold 15.4 ps, insertion 576.1 ps, skew 58.9 ps
across the engine and 24.2 ps in the worst slice, taps 231.3 to
245.4 ps (spread 14.1 ps), top registers +8.2 ps from the slices' mean
and axil_clk -6.9 ps from the top's clk registers. The shares read,
for the slice, SLVT 6.9%, hold buffers 4.34% and utilization 62.0%,
and for the top SLVT 11.2%, hold buffers 3.99% (4,353 cells) and
channels of 10.002 um. The scan shift through the slice's 4 chains and
the engine's 36 and the four-state run passed.

3 Views
=======

``make views THREADS=6`` ran in the same checkout on this run's
databases, beside the top's drc, and wrote 35 files. All twelve mode
SDCs (two levels, two modes, SS, TT and FF) passed the standalone check
with no port's slack differing from the mode file (574 ports of the
top, 721 of the slice), and the engine's Liberty passed its check
against flat timing.

4 CI
====

CI of commit 601fecc (the flow change of 0c9893b with the run 017
record) in a clean clone with an empty HOME passed in 29 min 25 s,
beside this release run.

5 Sign-off of commit bbbda5d
============================

The sign-off command ran again under ``--release`` on both levels at
commit bbbda5d, in the same checkout and on the same layouts, since
the flow's stages found their inputs unchanged. The two levels ran side
by side (``make signoff-slice`` and ``make signoff-engine``), not in
order as ``make signoff`` runs them. The slice gave SIGNOFF PASS with 28
checks. The top passed 28 checks, its drc among them (no judged marker
in the same 497 windows, 4,942 s), and failed the levels check::

  FAIL  levels       0 of 1 items passed, 0 s
        fail msm_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL msm_engine (not signed off): 28 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults

The slice's own run was still going when the top's run began, so the
top found no finished run of the slice. The top's run is repeated
after the slice's, with the slice's run left in place. The own steps of
``make signoff`` (flat timing, shares, scan shift, four-state run)
ran again at commit bbbda5d and passed with the figures of section 2,
and doc/flat_timing.rst is the file that this flat timing wrote.

The top's run was then repeated at commit bbbda5d in the same checkout,
after the slice's run had ended, into a folder of its own::

  PASS  drc          3 of 3 items passed, 4839 s
  PASS  levels       1 of 1 items passed, 0 s
  SIGNOFF PASS msm_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

With the slice's SIGNOFF PASS of the same commit, release 1.2 is signed
off at commit bbbda5d on the layouts of commit 0c9893b, and tagged v1.2.
