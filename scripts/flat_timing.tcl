# ---------------------------------------------------------------------
# flat_timing.tcl: one corner and mode of the flat engine
# ---------------------------------------------------------------------

set out $::env(FLAT_OUT)
file mkdir $out
file delete $out/figures.txt $out/clock_pins.txt

# =====================================================================
# Design
# =====================================================================
foreach lib $::env(FLAT_LIBS) {
  read_liberty $lib
}

# Both netlists, each with its own parasitics
source [file join [file dirname [info script]] .. flow views flat.tcl]
read_flat_engine [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_SLICE_NETLIST)] \
  $::env(FLAT_TOP_SPEF) $::env(FLAT_SLICE_SPEF)
set slices [get_cells -filter "ref_name == msm_slice"]

# Constraints
# The port budgets follow the registers' mean arrival only once the
# tree is marked as built.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

# =====================================================================
# Parasitic annotation
# =====================================================================
set missing [unannotated_loaded_drivers $out/annotation.rpt]

# =====================================================================
# Slacks and worst paths
# =====================================================================
set figures [open $out/figures.txt w]
puts $figures "mode $::env(FLAT_MODE)"
puts $figures "corner $::env(FLAT_CORNER)"
puts $figures "slices [llength $slices]"
puts $figures "unannotated [llength $missing] [lrange $missing 0 9]"

puts $figures "setup_wns [worst_slack -max]"
puts $figures "setup_tns [total_negative_slack -max]"
puts $figures "hold_wns [worst_slack -min]"
puts $figures "hold_tns [total_negative_slack -min]"

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 > $out/hold.rpt

# Paths between the two clocks
file delete $out/crossing.rpt
foreach {from to} {clk axil_clk axil_clk clk} {
  set line "crossing $from $to"
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from [get_clocks $from] -to [get_clocks $to]]
    if {[llength $paths]} {
      append line " [get_property [lindex $paths 0] slack]"
    } else {
      append line " INF"
    }
    report_checks -path_delay $delay -from [get_clocks $from] -to [get_clocks $to] \
      -fields {slew cap} -digits 1 >> $out/crossing.rpt
  }
  puts $figures $line
}

# =====================================================================
# Slice boundaries
# =====================================================================
# A path into a slice is taken at the leaf pins that its input ports
# reach inside, and a path out of it at the top's leaf pins that its
# output ports reach, so that no path inside one level counts.
proc leaf_loads {net {outside ""}} {
  set loads {}
  if {![llength $net] || $net eq "NULL"} {
    return $loads
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
      continue
    }
    if {$outside ne "" && [string match "$outside/*" [get_full_name $pin]]} {
      continue
    }
    lappend loads $pin
  }
  return $loads
}

set all_inward {}
set all_outward {}
foreach inst $slices {
  set name [get_full_name $inst]
  set inward {}
  set outward {}
  foreach port [get_pins $name/*] {
    if {[get_full_name $port] eq "$name/clk"} {
      continue
    }
    if {[get_property $port direction] eq "input"} {
      lappend inward {*}[leaf_loads [get_nets -quiet [get_full_name $port]]]
    } else {
      lappend outward {*}[leaf_loads [get_nets -quiet -of_objects $port] $name]
    }
  }

  set line "boundary $name [llength $inward] [llength $outward]"
  foreach {pins property} [list $inward slack_min $outward slack_min \
                               $inward slack_max $outward slack_max] {
    set worst INF
    foreach pin $pins {
      set slack [get_property $pin $property]
      if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
        set worst $slack
      }
    }
    append line " $worst"
  }
  puts $figures $line
  lappend all_inward {*}$inward
  lappend all_outward {*}$outward
}

# Worst paths across the boundaries
if {[llength $all_inward]} {
  report_checks -path_delay min -through $all_inward -group_path_count 3 \
    -fields {slew cap} -digits 1 > $out/boundary_in_hold.rpt
  report_checks -path_delay max -through $all_inward -group_path_count 3 \
    -fields {slew cap} -digits 1 > $out/boundary_in_setup.rpt
}
if {[llength $all_outward]} {
  report_checks -path_delay min -through $all_outward -group_path_count 3 \
    -fields {slew cap} -digits 1 > $out/boundary_out_hold.rpt
  report_checks -path_delay max -through $all_outward -group_path_count 3 \
    -fields {slew cap} -digits 1 > $out/boundary_out_setup.rpt
}

# =====================================================================
# Clock arrivals without derates
# =====================================================================
unset_timing_derate

# Taps: the leaf pins that each slice's clk port reaches inside
foreach inst $slices {
  set name [get_full_name $inst]
  set loads [leaf_loads [get_nets -quiet $name/clk]]
  set latest INF
  foreach pin $loads {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && ($latest eq "INF" || $arrival > $latest)} {
      set latest $arrival
    }
  }
  puts $figures "tap $name [llength $loads] $latest"
}

# Flop and SRAM clock pins of each clock; clock gates are no sinks
set sinks [open $out/clock_pins.txt w]
set clocked {}
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    dict set clocked $pin_name 1
    puts $sinks "$clock_name $pin_name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
}
close $sinks

set unclocked {}
set memories [get_cells -hierarchical -quiet -filter "is_memory"]
foreach pin [concat [all_registers -edge_triggered -clock_pins] \
               [get_pins -quiet -of_objects $memories -filter "is_register_clock"]] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
puts $figures "memories [llength $memories]"
puts $figures "unclocked [llength $unclocked] [lrange $unclocked 0 9]"
puts $figures "complete"
close $figures
