# ---------------------------------------------------------------------
# pin_vias.tcl: macro-grid vias kept clear of the SRAM pins
# ---------------------------------------------------------------------

# Where an M5 strap crosses an SRAM just inside its pin edge, the macro
# grid puts an M4-M5 via on the supply bar there. Its M4 pad then stood
# 36 nm from the wires that the router starts at the pins beside it,
# since the router keeps the LEF's 36 nm and the layout rules want
# 40 nm (M4.S.2). Those vias are removed before routing, once the cells
# and the tree are placed. Every bar keeps its vias to the other straps
# that cross it.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round(0.040 * $dbu)}]

# Pin bands
set bands {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set x_low {}
  set x_high {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend x_low [$box xMin]
    lappend x_high [$box xMax]
  }
  if {![llength $x_low]} {
    continue
  }
  set outline [$inst getBBox]
  lappend bands [list \
    [expr {[tcl::mathfunc::min {*}$x_low] - $clearance}] [$outline yMin] \
    [expr {[tcl::mathfunc::max {*}$x_high] + $clearance}] [$outline yMax]]
}

# M4 pads inside a band
set doomed {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      foreach pad [$sbox getViaBoxes] {
        if {[[$pad getTechLayer] getName] ne "M4"} {
          continue
        }
        foreach band $bands {
          lassign $band x0 y0 x1 y1
          if {[$pad xMax] > $x0 && [$pad xMin] < $x1 && [$pad yMax] > $y0 && [$pad yMin] < $y1} {
            lappend doomed $sbox
            break
          }
        }
      }
    }
  }
}

foreach sbox [lsort -unique $doomed] {
  odb::dbSBox_destroy $sbox
}
utl::report "Removed [llength [lsort -unique $doomed]] M4-M5 vias beside the pins of [llength $bands] SRAMs."
