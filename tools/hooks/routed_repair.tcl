# ---------------------------------------------------------------------
# routed_repair.tcl: ECO of the routed top before fill
# ---------------------------------------------------------------------
# The router's own repair on extracted parasitics: the last setup and
# hold misses after detailed routing are mended with incremental
# routing, and a round that makes timing worse is undone. With the
# extraction rules scaled toward sign-off's, the router still reads the
# stream and sequencer inputs up to 4.8 ps better than sign-off, and the
# port budgets' reference pin can differ by about 4 ps between the two,
# so setup aims 8 ps above met. -all_gains lets a narrow miss end in
# moving a late register's clock.
repair_routed_timing -setup_margin 8 -hold_margin 2 -all_gains -more_rounds \
  -hold_args [list -setup_margin 12] \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
