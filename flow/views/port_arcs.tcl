# ---------------------------------------------------------------------
# port_arcs.tcl: engine port arcs against clk, flat or from Liberty
# ---------------------------------------------------------------------

set out $::env(VIEWS_ARCS)
file delete $out

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}

# The flat engine with sign-off's parasitics, or a harness around the
# engine's Liberty cell
if {$::env(VIEWS_KIND) eq "flat"} {
  source [file join [file dirname [info script]] flat.tcl]
  read_flat_engine $::env(VIEWS_NETLISTS) $::env(VIEWS_TOP_SPEF) $::env(VIEWS_SLICE_SPEF)
  set missing [unannotated_loaded_drivers $out.annotation.rpt]
  if {[llength $missing]} {
    error "[llength $missing] loaded drivers have no parasitics, such as [lrange $missing 0 4]"
  }
} else {
  read_verilog $::env(VIEWS_NETLISTS)
  link_design $::env(VIEWS_TOP)
}

# =====================================================================
# Constraints
# =====================================================================
# Port delays of 0 against clk and no clock uncertainty, so that each
# slack reads as the arc itself. The delays count from the clock edge
# at the port, not from the registers' mean arrival.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_clock_uncertainty 0 [all_clocks]

set inputs {}
set outputs {}
foreach port [get_ports $::env(VIEWS_PORTS)] {
  if {[get_property $port direction] eq "input"} {
    lappend inputs $port
  } else {
    lappend outputs $port
  }
}
if {![llength $inputs] || ![llength $outputs]} {
  error "no input or no output among '$::env(VIEWS_PORTS)'"
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk $outputs

# =====================================================================
# Arcs
# =====================================================================
# Inputs: setup is the period less the setup slack, hold the negated
# hold slack. Outputs: the late and early clock-to-output. An arc that
# the timer did not find is written as none.
set period [get_property [get_clocks clk] period]

proc arc_line {direction port period} {
  set line "$direction [get_full_name $port]"
  foreach property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      append line " none"
    } elseif {[string match slack_max* $property]} {
      append line [format " %.3f" [expr {$period - $slack}]]
    } elseif {$direction eq "input"} {
      append line [format " %.3f" [expr {-$slack}]]
    } else {
      append line [format " %.3f" $slack]
    }
  }
  return $line
}

set figures [open $out w]
puts $figures "kind $::env(VIEWS_KIND)"
puts $figures "corner $::env(VIEWS_CORNER)"
puts $figures "period $period"
foreach port $inputs {
  puts $figures [arc_line input $port $period]
}
foreach port $outputs {
  puts $figures [arc_line output $port $period]
}
puts $figures "complete"
close $figures
