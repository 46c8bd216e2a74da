=================================================================
Run table
=================================================================

Each row is one run of the flow or of the sign-off command that
decided something. Slack is at the slow corner in ps, hold at the fast
corner. A dash means the stage did not produce the figure. The record
of each run is the file of the same number in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 001
     - 31741e8
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 5,093; top n/a
   * - 002
     - 52bcb03
     - msm_slice
     - placement
     - -23.8
     - -107.6
     - -11.0 (no tree)
     - n/a
     - n/a
     - 6,012
   * - 003
     - 3fa60b0
     - msm_slice
     - placement
     - +18.3
     - 0.0
     - -3.2 (no tree)
     - n/a
     - n/a
     - 6,044
   * - 004
     - d514166
     - msm_engine
     - placement, global route estimate
     - +34.1
     - 0.0
     - n/a
     - 51 cells over 75% capacity
     - n/a
     - 5,549 (top cells, slices apart)
   * - 005
     - 688fd2f
     - both
     - mutant check
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - engine 26 of 30, slice 27 of 30 caught
   * - 006
     - see record
     - msm_slice
     - detailed route
     - +12.3
     - 0.0
     - -20.6 (96 xbar_in paths)
     - 0
     - 8 (M4 at SRAM joints)
     - hold buffers 6.9% of cell area
   * - 007
     - b940311
     - msm_slice
     - GDS, full sign-off (SIGNOFF PASS)
     - +12.7
     - 0.0
     - +5.0
     - 0
     - 0 router, deck passes
     - 6,332 (hold buffers 4.3%)
   * - 008
     - 45ed55b
     - msm_engine
     - GDS, ECO on the routed top
     - -2.4
     - -2.4
     - +2.1
     - 0
     - 0 router
     - 7,627 top cells (hold buffers 6.9%)
   * - 009
     - 45ed55b
     - both, flat
     - top full sign-off, flat timing, RTL freeze
     - -2.8 (flat -21.9)
     - -2.8
     - -4.3 (flat -13.7 shift)
     - 0
     - see record
     - engine 48,364 top cells and 8 slices
   * - 010
     - 42f1f98
     - msm_engine
     - GDS, clock trims on the routed top (pass 13 kept)
     - +4.0
     - 0.0
     - +1.8
     - 1 at global route
     - 0 router
     - 7,576 top cells (hold buffers 6.8%)
   * - 011
     - 1581d8e
     - both, flat
     - full sign-off of both levels, flat timing
     - slice +12.7, top -0.4 (flat -0.7)
     - -0.4
     - slice +5.0, top +0.4 (flat +0.5)
     - 1 at global route
     - see record
     - engine 48,065 top cells and 8 slices
   * - 012
     - 249b308
     - msm_engine
     - stream port registers, eight passes to GDS, slack checks
     - +2.1 (flat +7.5)
     - 0.0
     - +5.1 (flat +3.8)
     - 1 at global route
     - 0 router
     - top 7,984.8 um2 of cells (hold buffers 6.1%)
   * - 013
     - 6b3bb32, 382fbeb
     - both, flat
     - release: full sign-off of both levels, own checks, views
     - slice +12.7, top +18.0 (flat +10.2)
     - 0.0
     - slice +5.0, top +5.6 (flat -1.2 at SS in shift, listed)
     - 78 at global route, 0 after detailed route
     - see record
     - top 8,121 um2 of cells (hold buffers 6.81%)
   * - 014
     - a951e79, 8a637ec
     - both, flat
     - routed ECO: register-port hold bound, surplus hold buffers removed;
       record and release sign-off, own checks
     - slice +12.7, top +19.2 (flat +15.4)
     - 0.0
     - slice +5.0, top +4.0 (flat +4.6)
     - 78 at global route, 0 after detailed route
     - 0 router
     - top 7,838 um2 of cells (hold buffers 3.44%)
   * - 015
     - 87609a3 to 66fa7d0, d1d3940
     - both, flat
     - SRAM clocks and idle register groups gated, slice hold margin
       8 ps, axil_clk gate net; quick sign-off (slack, electrical,
       clocks, power), flat timing, record
     - slice +14.2, top +7.1 (flat +1.2)
     - 0.0
     - slice +3.3, top +2.6 (flat +5.8)
     - 4 at global route, 0 after detailed route
     - 0 router
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
   * - 016
     - d1d3940
     - both, flat
     - release run: full sign-off of both levels under --release, own
       checks
     - slice +14.2, top +7.1 (flat +1.2)
     - 0.0
     - slice +3.3, top +2.6 (flat +5.8)
     - 4 at global route, 0 after detailed route
     - 0 router; sign-off drc 32 markers of M4.S.2 in the top (open)
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
   * - 017
     - 4637224 (attempt 2, not landed), 0c9893b
     - both
     - macro-grid vias beside the SRAM pins removed with the power grid
       (slice port buffer and hold at FF failed) and then before global
       routing; quick sign-off of the slice, record of both levels
     - slice +14.2, top +7.1
     - 0.0
     - slice +3.3, top +2.6
     - 4 at global route, 0 after detailed route
     - 0 router; wire ends 36 nm from a via pad 27 to 0 a slice
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
   * - 018
     - 0c9893b, bbbda5d
     - both, flat
     - release run: full sign-off of both levels under --release, own
       checks, views; SIGNOFF PASS at both levels on bbbda5d
     - slice +14.2, top +7.1 (flat +1.2)
     - 0.0
     - slice +3.3, top +2.6 (flat +5.8)
     - 4 at global route, 0 after detailed route
     - 0 router; sign-off drc 0 judged markers at both levels
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
   * - 019
     - d8fa5e3
     - both, flat
     - slice port buffers added after the tree-stage repair and checked
       after global routing; release run of the new commit, SIGNOFF PASS
       at both levels, layouts equal to run 018's
     - slice +14.2, top +7.1 (flat +1.2)
     - 0.0
     - slice +3.3, top +2.6 (flat +5.8)
     - 4 at global route, 0 after detailed route
     - 0 router; sign-off drc 0 judged markers at both levels
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
   * - 020
     - e9c7125
     - both, flat
     - own rows of signoff/pending held to their figures; the top's
       routed ECO aimed 8 ps above met setup and the top routed again;
       release run of the new commit, SIGNOFF PASS at both levels
     - slice +14.2, top +9.4 (flat +1.1)
     - 0.0
     - slice +3.3, top +1.9 (flat +6.0)
     - 4 at global route, 0 after detailed route
     - 0 router; sign-off drc 0 judged markers at both levels
     - slice 6,391 um2, top 7,826 um2 of cells; 54.975 and 454.2 mW
