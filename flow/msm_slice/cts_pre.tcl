# ---------------------------------------------------------------------
# cts_pre.tcl: clock wire values for the tree
# ---------------------------------------------------------------------

# The platform's clock wire is 51 ohm/um. The tree is built and timed
# with M5, on which its upper levels are routed.
set_wire_rc -clock -layer M5
