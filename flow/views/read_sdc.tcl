# ---------------------------------------------------------------------
# read_sdc.tcl: one mode's SDC on a routed level, resolved or alone
# ---------------------------------------------------------------------

# The kit's Liberty has timing groups from output ports
suppress_message STA 1212

foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)

# =====================================================================
# Constraints
# =====================================================================
# The project's mode file finds its port budgets' reference pins on the
# built tree through the helper that it sources, and the timer writes
# the result back as plain SDC. A written file is read alone, and a
# source or proc that it runs stops the session.
if {$::env(VIEWS_KIND) eq "mode"} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(VIEWS_WRITTEN)
} else {
  set ran {}
  set record {apply {{line operation} {lappend ::ran $line}}}
  foreach command {source proc} {
    trace add execution $command enter $record
  }
  read_sdc $::env(VIEWS_SDC)
  foreach command {source proc} {
    trace remove execution $command enter $record
  }
  if {[llength $ran]} {
    error "$::env(VIEWS_SDC) runs [llength $ran] source or proc commands, such as [lindex $ran 0]"
  }
  if {[info exists ::clock_tree_built] || [info commands at_mean_arrival] ne ""} {
    error "$::env(VIEWS_SDC) was read with sign-off's SDC helper in the session"
  }
}

# =====================================================================
# Worst slacks
# =====================================================================
# By capture clock, then at every port. A port that no timed path
# reaches is written as none.
set out [open $::env(VIEWS_SLACK) w]
puts $out "kind $::env(VIEWS_KIND)"
puts $out "corner $::env(VIEWS_CORNER)"
puts $out "sdc $::env(VIEWS_SDC)"

foreach {side check} {max setup min hold} {
  set worst [dict create]
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    set clock [get_property $path endpoint_clock]
    set name [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_full_name $clock]}]
    set slack [get_property $path slack]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
    }
  }
  dict for {name slack} $worst {
    puts $out [format "clock %s %s %.6f" $check $name $slack]
  }
}

foreach port [concat [all_inputs] [all_outputs]] {
  set line "port [get_full_name $port]"
  foreach property {slack_max slack_min} {
    set slack [get_property $port $property]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
      append line " none"
    } else {
      append line [format " %.6f" $slack]
    }
  }
  puts $out $line
}
puts $out "complete"
close $out
