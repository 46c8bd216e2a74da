# ---------------------------------------------------------------------
# place_repair.tcl: setup repair on the legal placement
# ---------------------------------------------------------------------
# The stock place stage stops after repair_design. The engine's port
# and spine paths are repaired here, before the clock tree, so that the
# placement figures already include sizing and buffering. The first
# pass aims 20 ps beyond zero slack, and the second mends what the
# legalization between them gave back.
set_dont_use $::env(DONT_USE_CELLS)

# Detailed placement's wire-length pass and the setup repair draw some
# stream port registers 35 to 47 um east again, so they are moved back
# to their pins before and after the repair.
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

source [file join $::env(PROJECT_ROOT) flow msm_engine stream_ports.tcl]
detailed_placement
check_placement
estimate_parasitics -placement
