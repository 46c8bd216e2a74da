# ---------------------------------------------------------------------
# layer_rc.tcl: resistance of M8 and M9 for drop analysis
# ---------------------------------------------------------------------
# The platform's setRC.tcl gives M8 and M9 no resistance, and the drop
# analysis stops on a layer without one. The values are those of the
# platform's extraction rules at minimum width.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Extraction rules of the final report, scaled toward sign-off's
source [file join [file dirname [info script]] extract_rc.tcl]
