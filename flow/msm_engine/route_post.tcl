# ---------------------------------------------------------------------
# route_post.tcl: clock trim and ECO of the routed top
# ---------------------------------------------------------------------
# The flow's SDC holds the register port's inputs to the flat engine's
# clock reference in this ECO alone
set ::routed_eco 1

source [file join [file dirname [info script]] extract_rc.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source [file join [file dirname [info script]] hold_surplus.tcl]
source $::env(ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] port_hold_trim.tcl]
