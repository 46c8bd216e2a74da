# ---------------------------------------------------------------------
# routed_repair.tcl: ECO of the routed top before fill
# ---------------------------------------------------------------------
# The router's own repair on extracted parasitics: the last setup and
# hold misses after detailed routing are mended with incremental
# routing, and a round that makes timing worse is undone.
repair_routed_timing -hold_margin 2 -extract_args [list -ext_model_file $::env(RCX_RULES)]
