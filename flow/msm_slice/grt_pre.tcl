# ---------------------------------------------------------------------
# grt_pre.tcl: clock layers and capacity for global routing
# ---------------------------------------------------------------------

# The tree was built and timed as M5 wire, so clock nets are kept on
# M4 to M6.
set_routing_layers -clock M4-M6

# The platform holds back a quarter of every layer, which left a few
# edges over capacity at the SRAM pin edges. A tenth is held back here.
set_global_routing_layer_adjustment M2-M6 0.1

# Supply vias beside the SRAM pins
source [file join [file dirname [info script]] pin_vias.tcl]
