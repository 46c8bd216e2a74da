# ---------------------------------------------------------------------
# report_stage.tcl: engine timing, clock and routing figures
# ---------------------------------------------------------------------
set out $::env(REPORT_DIR)
file mkdir $out

define_corners slow fast
foreach lib $::env(SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    source [file join [file dirname [info script]] extract_rc.tcl]
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $out/msm_engine.spef
    read_spef -corner slow $out/msm_engine.spef
    read_spef -corner fast $out/msm_engine.spef
  }
}

# =====================================================================
# Timing
# =====================================================================
set summary [open $out/summary.rpt w]
proc line {label value unit} {
  puts $::summary [format "%-30s %10s %s" $label $value $unit]
}

foreach corner {slow fast} {
  line "setup WNS ($corner)" [format %.1f [sta::worst_slack -max -corner $corner]] ps
  line "setup TNS ($corner)" [format %.1f [sta::total_negative_slack -max -corner $corner]] ps
  line "hold WNS ($corner)" [format %.1f [sta::worst_slack -min -corner $corner]] ps
  line "hold TNS ($corner)" [format %.1f [sta::total_negative_slack -min -corner $corner]] ps
}

report_checks -path_delay max -corner slow -group_path_count 20 \
  -fields {slew cap fanout} -digits 1 > $out/setup_slow.rpt
report_checks -path_delay max -corner slow -group_path_count 500 \
  -format end -digits 1 > $out/setup_slow_ends.rpt
report_checks -path_delay min -corner fast -group_path_count 20 \
  -fields {slew cap} -digits 1 > $out/hold_fast.rpt
report_checks -path_delay min -corner fast -group_path_count 500 \
  -format end -digits 1 > $out/hold_fast_ends.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $out/electrical.rpt

# =====================================================================
# Clock arrivals
# =====================================================================
# Read at the slow corner without derates: the taps (slice clk pins)
# and the top's own registers of each clock.
unset_timing_derate
source [file join [file dirname [info script]] clock_arrival.tcl]
proc spread {times} {
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$times] / double([llength $times])}]
}

set block [ord::get_db_block]
set taps {}
set tap_file [open $out/taps.rpt w]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  if {[[$inst getMaster] isBlock]} {
    set time [arrival [get_pins [$inst getName]/clk] clk]
    lappend taps $time
    puts $tap_file [format "%-10s %8.1f ps" [$inst getName] $time]
  }
}
close $tap_file
lassign [spread $taps] low high mean
line "tap arrival" [format "%.1f-%.1f" $low $high] ps
line "tap spread" [format %.1f [expr {$high - $low}]] ps

foreach clock {clk axil_clk} {
  set times {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {[get_property [$pin instance] is_macro]} {
      continue
    }
    set time [arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  lassign [spread $times] low high mean
  line "$clock registers" [llength $times] ""
  line "$clock register arrival" [format "%.1f-%.1f" $low $high] ps
  line "$clock register mean" [format %.1f $mean] ps
}

# =====================================================================
# Cells and routing
# =====================================================================
source [file join [file dirname [info script]] .. report_figures.tcl]
cell_figures $block {clkbuf* htree_*}
routing_figures $block
close $summary
