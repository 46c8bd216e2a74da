# ---------------------------------------------------------------------
# port_buffers.tcl: a buffer on every switching port
# ---------------------------------------------------------------------

# Ports whose net meets anything but one buffer, as a list of pairs of
# port and net. Clock ports and tied ports are left out.
proc unbuffered_ports {clocks accepted} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] == 0} {
      continue
    }
    set masters [lmap iterm $iterms {[[$iterm getInst] getMaster] getName}]
    if {[lsearch -glob $masters TIE*] >= 0} {
      continue
    }
    if {[llength $iterms] > 1 || ![regexp $accepted [lindex $masters 0]]} {
      lappend ports [list $bterm $net]
    }
  }
  return $ports
}

# The repairs take a port buffer off, or rebuild it into the logic
# behind the port, where that gains time. A port left without one gets
# a new buffer, and the new buffers are returned.
proc add_port_buffers {cell clocks accepted} {
  set added {}
  foreach pair [unbuffered_ports $clocks $accepted] {
    lassign $pair bterm net
    regsub -all {[^A-Za-z0-9_]+} [$bterm getName] _ stem
    lappend added [insert_buffer -buffer_cell $cell \
      -net [string map {[ \\[ ] \\]} [$net getName]] \
      -buffer_name port_buffer_$stem -net_name port_buffer_${stem}_net]
  }
  utl::info FLW 964 "[llength $added] ports given a buffer."
  return $added
}

# Every port's buffer, after add_port_buffers
proc port_buffer_cells {clocks} {
  set cells {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in $clocks} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    set inst [[lindex $iterms 0] getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      lappend cells [get_cells [string map {[ \\[ ] \\]} [$inst getName]]]
    }
  }
  return $cells
}
