# ---------------------------------------------------------------------
# read_sdc.tcl: read one mode's SDC on a routed level
# ---------------------------------------------------------------------

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)

set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

foreach clock [all_clocks] {
  puts "clock [get_name $clock] period [get_property $clock period]"
}
