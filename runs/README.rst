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
