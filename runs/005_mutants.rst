.. ---------------------------------------------------------------------
.. 005_mutants.rst: mutant check of the testbench at both levels
.. ---------------------------------------------------------------------

=================================================================
Run 005: mutant check of the testbench
=================================================================

The sign-off command's mutant check was run on both levels with
``--only lock,design,bench,mutants``, first on commit bb2841f with the
bench's nine runs, then with the two size-sweep runs and the added
STATUS checks of commit 688fd2f.

1 Cause and fix
===============

The first run caught 25 of 30 mutants at the engine, under the bar of
26. Most survivors sat in the slices' tap selects, ownership masks and
y-strip control, which only some grid sizes reach, and one let a STATUS
write without bit 8 clear DONE. Two sweep runs now take every size from
3 to 24 on each axis in non-cubic levels, so that every slice owns 0 to
3 planes and columns in turn, and the register run writes STATUS with
only bit 9 or 10 set while DONE is set.

2 Results
=========

The caught mutants are given below, before and after.

=========  =========  ===========  ===========  =====
Level      Draw       bb2841f      688fd2f      Bar
=========  =========  ===========  ===========  =====
engine     all        25 of 30     26 of 30     26
engine     control    17 of 20     18 of 20     14
slice      all        26 of 30     27 of 30     26
slice      control    19 of 20     20 of 20     14
=========  =========  ===========  ===========  =====

3 Survivors
===========

The survivors of the second run, and why no stimulus at the ports
shows them, are listed below. The engine meets its bar with no margin.

=======================================  ==========================================================
Mutant                                   Reason
=======================================  ==========================================================
engine 3, stage ring point select        the tap point reads entry 1 at every size, and the
stuck at 1                               register always loads 1 before use
engine 16, slice 7 y mask                changes only the y-pass mask at x = 3 when nx = 3, whose
                                         data is zero and never streamed out
engine 30, extra WK1 reads               the read register is overwritten, but every user takes the
                                         word one edge after its capture
engine 31, early y-pass done             slices 0 to 2 never own fewer planes than slice 3, so the
                                         sequencer waits for the same cycle
engine 100, strip row counter reset      the y pass pauses only between strips, where the counter
                                         is already zero
engine 104, strip issue bit              slows the y pass to 3,080 cycles a term, still inside the
                                         3,200-cycle bound, so no check fails
slice 12, inverted shadow gate clock     captures the same data half a cycle early, which a
                                         zero-delay simulation cannot show
slice 19 and 29, values after reset      change only steps before the first START, whose WK1
                                         writes the x pass overwrites
=======================================  ==========================================================

Engine 104 is a real weakness of the bench: only the workload run
measures speed, and only against the 3,200-cycle bound.
