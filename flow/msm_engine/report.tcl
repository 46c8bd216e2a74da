# ---------------------------------------------------------------------
# report.tcl: slow-corner timing and congestion after placement
# ---------------------------------------------------------------------
foreach lef $::env(REPORT_LEFS) {
  read_lef $lef
}
foreach lib $::env(REPORT_LIBS) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

set out $::env(REPORT_DIR)
file mkdir $out
write_def $out/msm_engine.def

# =====================================================================
# Timing at placement
# =====================================================================
estimate_parasitics -placement

report_tns > $out/timing.rpt
report_wns >> $out/timing.rpt
report_worst_slack -max >> $out/timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end >> $out/timing.rpt
report_checks -path_delay max -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/paths.rpt
report_design_area > $out/area.rpt
report_cell_usage >> $out/area.rpt

set summary [open $out/summary.rpt w]
puts $summary "msm_engine placement, slow corner"
puts $summary [format "%-26s %10.1f ps" "setup WNS (slow)" [sta::worst_slack -max]]
puts $summary [format "%-26s %10.1f ps" "setup TNS" [sta::total_negative_slack -max]]
puts $summary "worst endpoints (setup):"
foreach path [sta::find_timing_paths -path_delay max -group_path_count 10 \
                -endpoint_path_count 1 -sort_by_slack] {
  puts $summary [format "  %-60s %8.1f ps" [get_full_name [$path pin]] \
    [expr { [$path slack] * 1e12 }]]
}

source [file join [file dirname [info script]] .. place_checks.tcl]

# Functional paths alone
# The flow's constraints leave scan_en free, so that shift paths are
# repaired at the clock of the functional mode. Holding it at 0, as the
# functional sign-off mode does, shows the functional paths apart.
set_case_analysis 0 [get_ports scan_en]
puts $summary [format "%-26s %10.1f ps" "setup WNS, scan_en 0" [sta::worst_slack -max]]
puts $summary [format "%-26s %10.1f ps" "setup TNS, scan_en 0" [sta::total_negative_slack -max]]

# Scan ports run straight between the east edge and every slice, so
# their paths are counted apart from the rest.
set worst 0.0
set total 0.0
foreach path [sta::find_timing_paths -path_delay max -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max 0] {
  set ends "[get_full_name [$path startpoint]] [get_full_name [$path pin]]"
  if { [string match *scan_* $ends] } {
    continue
  }
  set slack [expr { [$path slack] * 1e12 }]
  set worst [expr { min($worst, $slack) }]
  set total [expr { $total + $slack }]
}
puts $summary [format "%-26s %10.1f ps" "setup WNS, no scan ports" $worst]
puts $summary [format "%-26s %10.1f ps" "setup TNS, no scan ports" $total]

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end > $out/timing_func.rpt
report_checks -path_delay max -group_path_count 5 \
  -fields {slew cap fanout input_pins} -digits 1 > $out/paths_func.rpt
unset_case_analysis [get_ports scan_en]

# =====================================================================
# Power grid
# =====================================================================
# The drop counts the top's own cells at the default activity, fed over
# every M9 strap, and leaves the slices' current out, so it only shows
# that the grid holds together down to the rails.
check_power_grid -net VDD
check_power_grid -net VSS
source [file join [file dirname [info script]] layer_rc.tcl]
set_pdnsim_net_voltage -net VDD -voltage 0.63
analyze_power_grid -net VDD -voltage_file $out/VDD_voltage.csv
analyze_power_grid -net VSS -voltage_file $out/VSS_voltage.csv

proc worst_drop { file supply } {
  set worst 0.0
  set csv [open $file]
  gets $csv
  while { [gets $csv line] >= 0 } {
    set volts [lindex [split $line ,] end]
    set worst [expr { max($worst, abs($supply - $volts)) }]
  }
  close $csv
  return $worst
}
foreach {net supply} {VDD 0.63 VSS 0.0} {
  set drop [worst_drop $out/${net}_voltage.csv $supply]
  puts $summary [format "%-26s %10.2f mV (%.2f %%)" "drop on $net, top cells" \
    [expr { 1000 * $drop }] [expr { 100 * $drop / 0.63 }]]
}

# =====================================================================
# Congestion
# =====================================================================
# Layers and adjustment are the platform's, so that the overflow reads
# as the flow's later global route will.
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_report_file $out/congestion.rpt -allow_congestion
estimate_parasitics -global_routing

report_tns > $out/timing_grt.rpt
report_wns >> $out/timing_grt.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -format end >> $out/timing_grt.rpt

set hotspots 0
if { [file exists $out/congestion.rpt] } {
  set report [open $out/congestion.rpt]
  set hotspots [regexp -all {violation type} [read $report]]
  close $report
}
puts $summary [format "%-26s %10.1f ps" "setup WNS, global routes" [sta::worst_slack -max]]
puts $summary [format "%-26s %10.1f ps" "setup TNS, global routes" [sta::total_negative_slack -max]]
puts $summary [format "%-26s %10d" "congested global cells" $hotspots]
close $summary
