# ---------------------------------------------------------------------
# rc_correlation.tcl: endpoint slacks of the routed top, one corner
# ---------------------------------------------------------------------
# RC_SPEF names a SPEF to read. Left empty, the session extracts as the
# flow does, with the files of RC_EXTRACT_TCL sourced after setRC.tcl,
# which may name other rules in RCX_RULES.
set out $::env(RC_OUT)
file mkdir $out

foreach lib $::env(RC_LIBS) {
  read_liberty $lib
}
read_db $::env(RC_DB)

# =====================================================================
# Parasitics
# =====================================================================
if {$::env(RC_SPEF) ne ""} {
  read_spef $::env(RC_SPEF)
} else {
  set ::env(RCX_RULES) $::env(PLATFORM_DIR)/rcx_patterns.rules
  source $::env(PLATFORM_DIR)/setRC.tcl
  foreach file $::env(RC_EXTRACT_TCL) {
    source $file
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $out/msm_engine.spef
  read_spef $out/msm_engine.spef
}

# =====================================================================
# Constraints
# =====================================================================
# The port budgets count from the registers' mean arrival once the tree
# is marked as built, and that arrival is taken on these parasitics. The
# written copy holds the reference pins that were chosen, so that a
# second session can read the same budgets as RC_SDC.
set ::clock_tree_built 1
read_sdc $::env(RC_SDC)
set_propagated_clock [all_clocks]
write_sdc $out/constraints.sdc
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# =====================================================================
# Endpoint slacks
# =====================================================================
# The figures come first, so that messages of the timing update go to
# the log and not into the endpoint reports.
set figures [open $out/figures.rpt w]
puts $figures [format "%-12s %10.2f ps" "setup WNS" [sta::worst_slack -max]]
puts $figures [format "%-12s %10.2f ps" "hold WNS" [sta::worst_slack -min]]
close $figures

report_checks -path_delay max -group_path_count 100000 -format end -digits 2 \
  > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 100000 -format end -digits 2 \
  > $out/hold_ends.rpt
