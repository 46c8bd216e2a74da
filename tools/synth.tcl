# ---------------------------------------------------------------------
# synth.tcl: gatesyn synthesis of the slice and the engine top
# ---------------------------------------------------------------------

# Setting from the environment that tools.mk fills in
proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set top     [setting SYNTH_TOP]
set rtl_dir [setting SYNTH_RTL_DIR rtl]
set out_dir [setting SYNTH_OUT]
file mkdir $out_dir

set_thread_count [setting SYNTH_THREADS 4]

# =====================================================================
# Libraries
# =====================================================================
# Standard cells come first, as the first Liberty sets the units (ps,
# fF), and the macros' views in ns follow.
foreach lib [setting SYNTH_LIBS] {
  read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
  read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]

# =====================================================================
# Design
# =====================================================================
set read_args [list -top $top -library_dir $rtl_dir]
foreach param [setting SYNTH_PARAMS] {
  lappend read_args -parameter $param
}
foreach box [setting SYNTH_BLACKBOXES] {
  lappend read_args -blackbox $box
}
read_rtl {*}$read_args $rtl_dir/$top.sv

# =====================================================================
# Equivalence reference
# =====================================================================
# With SYNTH_REFERENCE set, the run only writes the design as read, for
# the equivalence check. The scan chains are stitched in layout, so
# scan_out is left out here and in the copy of the netlist compared.
if {[setting SYNTH_REFERENCE] ne ""} {
  remove_ports scan_out
  write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
  exit 0
}

set_reset_inputs [setting SYNTH_RESETS]

# Registers keep their names and polarity, so that the sign-off checks
# and the scan swap find each RTL register as one flip-flop.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# =====================================================================
# Constraints
# =====================================================================
read_sdc -read_dir /opt/signoff [setting SYNTH_SDC]

# The port budgets count from the registers' mean clock arrival, not
# from the clock pin. A zero latency keeps gatesyn from adding its own
# estimate of the tree to input paths and taking it from output paths.
set_clock_latency 0 [all_clocks]

# The instantiated clock gates stay as written, also those whose
# enable synthesis could prove to be always on. msm_clock_gate names
# its ICG cell u_icg.
set gates [get_cells -hierarchical *u_icg]
puts "clock gates kept: [llength $gates]"
if {[llength $gates]} {
  set_dont_touch $gates
}

# =====================================================================
# Synthesis
# =====================================================================
# SLVT cells leak ten times as much as LVT and a hundred times as much
# as RVT (INVx2 at TT). With the default price of leakage most late
# logic goes to SLVT, so the price is raised to keep that flavour well
# under a third of the cells.
set_layout_estimate -figures [list leak_price [setting SYNTH_LEAK_PRICE 0.3] \
                                  derate [setting SYNTH_DERATE 0]]

synthesize -stages $out_dir/stages

write_netlist $out_dir/$top.v
write_register_record $out_dir/$top.registers.tsv

report_results              > $out_dir/results.rpt
report_cell_usage -flat     > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_estimate             > $out_dir/estimate.rpt

# =====================================================================
# Cell counts
# =====================================================================
# Cells by threshold flavour (suffix _L, _R or _SL); macros and black
# boxes are counted apart.
set counts [dict create L 0 R 0 SL 0 macro 0]
foreach cell [get_cells -hierarchical *] {
  set ref [get_property $cell ref_name]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $ref -> flavour]} {
    dict incr counts $flavour
  } else {
    dict incr counts macro
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set summary [open $out_dir/counts.rpt w]
puts $summary [format "%-12s %s" top $top]
puts $summary [format "%-12s %d" cells $cells]
foreach flavour {L R SL} {
  set number [dict get $counts $flavour]
  puts $summary [format "%-12s %d  %.1f %%" flavour_$flavour $number \
    [expr {$cells ? 100.0 * $number / $cells : 0}]]
}
puts $summary [format "%-12s %d" macros [dict get $counts macro]]
close $summary
