# ---------------------------------------------------------------------
# grt_pre.tcl: clock layers and capacity for global routing
# ---------------------------------------------------------------------
set_routing_layers -clock M4-M7

# The platform holds back a quarter of every layer. A tenth is held
# back here, as in the slice, where a quarter left edges over capacity.
set_global_routing_layer_adjustment M2-M7 0.1

if {[info exists ::env(HTREE_LAYERS_TCL)]} {
  source $::env(HTREE_LAYERS_TCL)
}
