# ---------------------------------------------------------------------
# place_checks.tcl: constraint, legality and supply counts after placement
# ---------------------------------------------------------------------

# Sourced by a level's placement report with $out, $summary and a
# loaded, constrained design.

# Unconstrained endpoints and other setup faults
with_output_to_variable setup_text {check_setup -verbose}
set setup_file [open $out/check_setup.rpt w]
puts $setup_file $setup_text
close $setup_file
set setup_faults 0
foreach line [split $setup_text "\n"] {
  if {[regexp {^Warning|^Error|^ +\S} $line]} {
    incr setup_faults
  }
}
puts $summary [format "%-24s %10d" "check_setup lines" $setup_faults]

# Legal placement, macros included
with_output_to_variable legal_text {check_placement -verbose}
set legal_file [open $out/check_placement.rpt w]
puts $legal_file $legal_text
close $legal_file
set illegal [regexp -all -nocase {error|violation|overlap|fail} $legal_text]
puts $summary [format "%-24s %10d" "placement faults" $illegal]

# Supply pins on no net
set unpowered 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unpowered
    }
  }
}
puts $summary [format "%-24s %10d" "unconnected supply pins" $unpowered]
