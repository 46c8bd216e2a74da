# ---------------------------------------------------------------------
# port_hold_trim.tcl: slower cells between stream outputs and pins
# ---------------------------------------------------------------------
# Flat timing counts the stream outputs' hold from a register inside a
# slice and read one m_axis_tdata bit 0.2 ps short at FF, where the top
# alone met it. The outputs have their setup budget nearly to spare, so
# every LVT or SLVT cell between an output register and its pin becomes
# RVT. The flavours share a footprint, so no wire changes.

set block [ord::get_db_block]
set db    [ord::get_db]

set swapped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^(s_axis_tready|m_axis_)} [$bterm getName]] || [$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  while {$net ne "NULL"} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [regexp {^(DFF|SDF|ICG)} [[$driver getMaster] getName]]} {
      break
    }
    if {[regexp {^(.*_75t_)S?L$} [[$driver getMaster] getName] -> cell]} {
      set slower [$db findMaster ${cell}R]
      # Port buffers are held against removal, not against a flavour
      if {$slower ne "NULL"} {
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster $slower
        $driver setDoNotTouch $held
        incr swapped
      }
    }
    # One input a cell: buffers and inverters; stop at any other gate
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
  }
}
utl::info FLW 978 "$swapped cells between stream outputs and their registers moved to RVT."
