# ---------------------------------------------------------------------
# timing_model.tcl: one corner's Liberty view of a routed level
# ---------------------------------------------------------------------

# Run once per corner, in a session that has loaded only that corner's
# Liberty, since with several corners every view would take the slow
# corner's clock-to-output.
source [file join [file dirname [info script]] flat.tcl]

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# A level's routed database, or the flat engine from both netlists
if {[info exists ::env(VIEWS_DB)]} {
  read_db $::env(VIEWS_DB)
  read_spef $::env(VIEWS_SPEF)
} else {
  read_flat_engine $::env(VIEWS_NETLISTS) $::env(VIEWS_SPEF) $::env(VIEWS_SLICE_SPEF)
}
set missing [unannotated_loaded_drivers $::env(VIEWS_ANNOTATION)]
if {[llength $missing]} {
  error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
}

# The SDC comes without set_driving_cell, which write_timing_model
# would otherwise fold into every arc. Its port budgets count from the
# tree's mean arrival, which it reads from the propagated clock.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name $::env(VIEWS_CELL) \
  $::env(VIEWS_LIB)
