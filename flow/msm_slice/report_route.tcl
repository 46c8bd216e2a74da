# ---------------------------------------------------------------------
# report_route.tcl: slice timing, clock tree and routing figures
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

read_db $::env(STAGE_DB)
read_sdc $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# Parasitics of the stage
switch $::env(PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/msm_slice.spef
    read_spef -corner slow $out/msm_slice.spef
    read_spef -corner fast $out/msm_slice.spef
  }
}

# =====================================================================
# Timing
# =====================================================================
set summary [open $out/summary.rpt w]
proc line {label value unit} {
  puts $::summary [format "%-28s %10s %s" $label $value $unit]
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
# Clock insertion
# =====================================================================
# Insertion is read at the slow corner without derates, from the clk
# port to each flop and SRAM clock pin.
unset_timing_derate
set head "(clk ^) r "
set flop_times {}
set sram_times {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set at [string first $head $text]
  if {$at < 0} {
    continue
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    lappend sram_times $late
  } else {
    lappend flop_times $late
  }
}
set all_times [concat $flop_times $sram_times]
proc spread {times} {
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [lindex $sorted end] \
    [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}
lassign [spread $flop_times] low high mean
line "flop clock pins" [llength $flop_times] ""
line "insertion to flops" [format "%.1f-%.1f" $low $high] ps
line "mean insertion to flops" [format %.1f $mean] ps
lassign [spread $sram_times] sram_low sram_high
line "SRAM clock pins" [llength $sram_times] ""
line "insertion to SRAMs" [format "%.1f-%.1f" $sram_low $sram_high] ps
lassign [spread $all_times] low high
line "skew, flops and SRAMs" [format %.1f [expr {$high - $low}]] ps
report_clock_skew -corner slow -digits 1 > $out/clock_skew.rpt

# =====================================================================
# Cells and routing
# =====================================================================
source [file join [file dirname [info script]] .. report_figures.tcl]
set block [ord::get_db_block]
cell_figures $block {clkbuf* sram_clkbuf*}
routing_figures $block
close $summary

write_def $out/msm_slice.def
