# ---------------------------------------------------------------------
# routed_repair.tcl: ECO of the routed top before fill
# ---------------------------------------------------------------------
# The router's own repair on extracted parasitics: the last setup and
# hold misses after detailed routing are mended with incremental
# routing, and a round that makes timing worse is undone. Setup aims
# 5 ps above met, since sign-off's extraction read the stream input
# paths 0.4 ps worse than the flow's, and -all_gains lets a narrow miss
# end in moving a late register's clock.
repair_routed_timing -setup_margin 5 -hold_margin 2 -all_gains \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
