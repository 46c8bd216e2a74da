# ---------------------------------------------------------------------
# abstract.tcl: slice LEF and one corner's timing view
# ---------------------------------------------------------------------
# Run once per corner, in a session that has loaded only that corner's
# Liberty. With several corners in one session every view would take
# the slow corner's clock-to-output.

foreach lef $::env(ABSTRACT_LEFS) {
  read_lef $lef
}
foreach lib $::env(ABSTRACT_LIBS) {
  read_liberty $lib
}
read_db $::env(ABSTRACT_DB)

# Parasitics extracted from the routed slice, else estimated
set block [ord::get_db_block]
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "CORE" && [$inst isPlaced] } {
    set placed 1
    break
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
set routed [expr { [info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne "" }]
if { $routed } {
  read_spef $::env(ABSTRACT_SPEF)
}

# The SDC comes without set_driving_cell, which write_timing_model
# would otherwise fold into every arc. Its port budgets count from the
# tree's mean arrival, which it reads from the propagated clock.
set ::clock_tree_built $routed
read_sdc $::env(ABSTRACT_SDC)
if { $routed } {
  set_propagated_clock [all_clocks]
} elseif { $placed } {
  estimate_parasitics -placement
} else {
  utl::warn FLW 911 "Slice database has no placed cells; timing view without wire parasitics."
}

set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name msm_slice_$::env(ABSTRACT_CORNER) \
  -cell_name msm_slice $::env(ABSTRACT_LIB)

if { [info exists ::env(ABSTRACT_LEF)] } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
}
