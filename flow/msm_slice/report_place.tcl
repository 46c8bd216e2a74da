# ---------------------------------------------------------------------
# report_place.tcl: slice timing and area after detailed placement
# ---------------------------------------------------------------------

set out $::env(REPORT_DIR)
file mkdir $out

# Views of both corners
define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(PLACED_DB)
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# =====================================================================
# Timing
# =====================================================================
set summary [open $out/summary.rpt w]
foreach corner {slow fast} {
  puts $summary [format "%-24s %10.1f ps" "setup WNS ($corner)" \
    [sta::worst_slack -max -corner $corner]]
  puts $summary [format "%-24s %10.1f ps" "setup TNS ($corner)" \
    [sta::total_negative_slack -max -corner $corner]]
  puts $summary [format "%-24s %10.1f ps" "hold WNS ($corner)" \
    [sta::worst_slack -min -corner $corner]]
}

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap fanout} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 200 \
  -format end -digits 1 > $out/setup_slow_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
  -digits 1 > $out/hold_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/electrical.rpt

# =====================================================================
# Area and cells
# =====================================================================
set block [ord::get_db_block]
set flavours [dict create L 0 R 0 SL 0]
set cell_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] \
                                  * [ord::dbu_to_microns [$master getHeight]]}]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  }
  if {[string match DFF* $name]} {
    incr flops
  }
  if {[string match SDFH* $name]} {
    incr scan_flops
  }
}
set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
puts $summary [format "%-24s %10d" "cells" $cells]
foreach flavour {L R SL} {
  puts $summary [format "%-24s %10.1f %%" "cells $flavour" \
    [expr {100.0 * [dict get $flavours $flavour] / $cells}]]
}
puts $summary [format "%-24s %10d" "scan flops" $scan_flops]
puts $summary [format "%-24s %10d" "plain flops" $flops]
puts $summary [format "%-24s %10.1f um2" "cell area" $cell_area]
source [file join [file dirname [info script]] .. place_checks.tcl]
close $summary

write_def $out/msm_slice.def
