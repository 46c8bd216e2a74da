# ---------------------------------------------------------------------
# place_repair.tcl: setup repair after detailed placement
# ---------------------------------------------------------------------

# The stock placement stage sizes only for slew and load. Setup is
# repaired here, before the clock tree, since the scan flops' longer
# setup and clock-to-output are not in the synthesis netlist.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement
estimate_parasitics -placement
