# ---------------------------------------------------------------------
# clock_trim.tcl: axil_clk delay line trimmed on routed wires
# ---------------------------------------------------------------------
source [file join [file dirname [info script]] clock_arrival.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef [file join $::env(RESULTS_DIR) clock_trim.spef]
write_spef $spef
read_spef -corner slow $spef
read_spef -corner fast $spef

# Arrivals are read without derates, as the insertion budgets are
# written. The constraints are read again at the end.
unset_timing_derate

# cts_post.tcl set the axil_clk delay line on estimated wires, which
# read the clk branches shorter than routed and the line's cells about
# as long. The line's stages are moved from LVT to RVT, which keeps
# their footprint, so no wire moves, one at a time as long as that
# brings the axil_clk registers' mean arrival nearer to 20 ps after
# that of the top's clk registers, as cts_post.tcl sets it. A move is
# also refused where it makes the total negative setup slack at the
# slow corner, or the total negative hold slack at the fast one, worse
# by more than 1 ps.
proc register_pins {clock} {
  set pins {}
  foreach pin [all_registers -edge_triggered -clock_pins -clock $clock] {
    if {![get_property [$pin instance] is_macro]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc mean_arrival {pins clock} {
  set times {}
  foreach pin $pins {
    set time [arrival $pin $clock]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    utl::error FLW 970 "clock_trim: no $clock arrival at the registers."
  }
  mean $times
}

proc timing_cost {} {
  list [sta::total_negative_slack -max -corner slow] \
    [sta::total_negative_slack -min -corner fast]
}

set axil_offset 20.0
set goal [expr {[mean_arrival [register_pins clk] clk] + $axil_offset}]
# Only the registers below the line move with it: the clock gates on
# axil_clk hang beside it, on the gate net.
set axil_pins {}
foreach pin [register_pins axil_clk] {
  set iterm [[$block findInst [get_full_name [$pin instance]]] findITerm CLK]
  if {[branch_root [$iterm getNet]] eq "htree_axil"} {
    lappend axil_pins $pin
  }
}
set axil_mean [mean_arrival $axil_pins axil_clk]
set sample [lrange $axil_pins 0 63]
set sample_offset [expr {[mean_arrival $sample axil_clk] - $axil_mean}]
utl::info FLW 971 [format "Routed: clk registers %.1f ps, axil_clk registers %.1f ps" \
  [expr {$goal - $axil_offset}] $axil_mean]

# The name that insert_buffer gives carries a number after the stage's.
set stages {}
foreach inst [$block getInsts] {
  if {[regexp {^htree_axil_line_([0-9]+)$} [$inst getName] -> number]} {
    lappend stages [list $number $inst]
  }
}

set moved 0
foreach stage [lsort -integer -index 0 $stages] {
  if {$axil_mean >= $goal} {
    break
  }
  set inst [lindex $stage 1]
  set old [$inst getMaster]
  if {![regexp {^(.*_75t_)L$} [$old getName] -> cell]} {
    continue
  }
  set new [$db findMaster ${cell}R]
  if {$new eq "NULL"} {
    utl::error FLW 972 "clock_trim: no ${cell}R in the libraries."
  }
  lassign [timing_cost] setup hold
  $inst swapMaster $new
  set trial [expr {[mean_arrival $sample axil_clk] - $sample_offset}]
  lassign [timing_cost] new_setup new_hold
  if {abs($trial - $goal) >= abs($axil_mean - $goal)
      || $new_setup < $setup - 1.0 || $new_hold < $hold - 1.0} {
    $inst swapMaster $old
    break
  }
  set axil_mean $trial
  incr moved
}
utl::info FLW 973 [format "%d line stages moved to RVT: axil_clk registers at %.1f ps" \
  $moved $axil_mean]

# Derates back, and port budgets from the trimmed registers' mean
set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
