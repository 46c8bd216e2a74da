# ---------------------------------------------------------------------
# route_post.tcl: clock trim and ECO of the routed top
# ---------------------------------------------------------------------
source [file join [file dirname [info script]] extract_rc.tcl]
source [file join [file dirname [info script]] clock_trim.tcl]
source $::env(ROUTED_REPAIR_TCL)
source [file join [file dirname [info script]] port_hold_trim.tcl]
