# ---------------------------------------------------------------------
# extract_rc.tcl: extraction rules scaled per layer toward sign-off
# ---------------------------------------------------------------------
# Sign-off's extractor keeps each straight wire as one resistor and puts
# about three quarters of its capacitance on the far node, where the
# flow's extractor cuts the wire into pieces of 50 ohm or less with the
# capacitance spread along them. Long wires on M2 and M4 to M6 then read
# 7 to 15% more Elmore delay at sign-off, and a single 70 um run of M6 up
# to 50% more. Sign-off also finds 5 to 18% less capacitance per micron
# on M2 to M5 and 4% more on M6. The factors were fitted on the routed
# top of run 011: the capacitance per layer over all nets, then the
# resistance to the Elmore delay of nets of 20 um or more.
#
# The scaled copy of the platform's rules becomes RCX_RULES, which each
# later extract_parasitics of the session must name.

# =====================================================================
# Factors
# =====================================================================
#                          capacitance  resistance
set rc_layer_factors {
  2                        0.82         1.07
  3                        0.92         1.02
  4                        0.95         1.12
  5                        0.93         1.10
  6                        1.04         1.13
}

# =====================================================================
# Scaled rules
# =====================================================================
# Table rows hold a spacing, two capacitances and a resistance; the
# RESOVER tables of a layer hold its resistance alone.
proc scaled_rules {source factors} {
  set input [open $source]
  set lines {}
  set scale {}
  set resistance_only 0
  foreach line [split [read $input] \n] {
    if {[regexp {^Metal (\d+) (\S+)} $line -> layer kind]} {
      set scale [expr {[dict exists $factors $layer] ? [dict get $factors $layer] : {}}]
      set resistance_only [expr {$kind eq "RESOVER"}]
    } elseif {[llength $scale] && [llength $line] == 4 && [string is double -strict [lindex $line 0]]} {
      lassign $line spacing coupling fringe ohms
      lassign $scale capacitance resistance
      if {!$resistance_only} {
        set coupling [format %g [expr {$coupling * $capacitance}]]
        set fringe [format %g [expr {$fringe * $capacitance}]]
      }
      set line "$spacing $coupling $fringe [format %g [expr {$ohms * $resistance}]]"
    }
    lappend lines $line
  }
  close $input
  return [join $lines \n]
}

set rc_factors [dict create]
foreach {layer capacitance resistance} $rc_layer_factors {
  dict set rc_factors $layer [list $capacitance $resistance]
}

if {[info exists ::env(OBJECTS_DIR)]} {
  set rc_rules_file [file join $::env(OBJECTS_DIR) rcx_patterns_signoff.rules]
  set rc_channel [open $rc_rules_file w]
} else {
  set rc_channel [file tempfile rc_rules_file rcx_patterns_signoff.rules]
}
puts -nonewline $rc_channel [scaled_rules $::env(PLATFORM_DIR)/rcx_patterns.rules $rc_factors]
close $rc_channel
set ::env(RCX_RULES) $rc_rules_file
utl::info FLW 980 "Extraction rules scaled per layer toward sign-off: $rc_rules_file"
