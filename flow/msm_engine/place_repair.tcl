# ---------------------------------------------------------------------
# place_repair.tcl: setup repair on the legal placement
# ---------------------------------------------------------------------
# The stock place stage stops after repair_design. The engine's port
# and spine paths are repaired here, before the clock tree, so that the
# placement figures already include sizing and buffering. The first
# pass aims 20 ps beyond zero slack, and the second mends what the
# legalization between them gave back.
set_dont_use $::env(DONT_USE_CELLS)

# Detailed placement's wire-length pass draws some stream port
# registers up to 35 um east again, so they are moved back to their
# pins, and the legalizations below place them.
source [file join $::env(PROJECT_ROOT) flow msm_engine stream_ports.tcl]

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT) -setup_margin 20
detailed_placement
check_placement

estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
