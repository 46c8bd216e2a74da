# ---------------------------------------------------------------------
# global_place_post.tcl: port registers to their pins, then scan chains
# ---------------------------------------------------------------------

source [file join $::env(PROJECT_ROOT) flow msm_engine stream_ports.tcl]
source [file join $::env(PROJECT_ROOT) flow msm_engine scan_stitch.tcl]
