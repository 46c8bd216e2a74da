# ---------------------------------------------------------------------
# stream_ports.tcl: put the stream port registers beside their pins
# ---------------------------------------------------------------------
# Global placement pulls each port register toward the logic that it
# feeds, up to 330 um east of its pin. Every cell between a stream pin
# and its first or last register is moved back to the pin here, before
# the chains are stitched by location, and detailed placement then
# legalizes them in the port band.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Offsets from the pin of registers and of logic, in um. Buffers count
# in the depth of a walk, since synthesis may leave buffer trees on a
# port's net.
set register_offset 4.0
set logic_offset    2.0
set max_depth       12

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

proc is_physical {inst} {
  return [regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]
}

# Cells of one direction on a net: the sinks or the driver
proc net_cells {net direction} {
  set cells {}
  foreach iterm [$net getITerms] {
    if {$direction eq "forward" && [$iterm isInputSignal]} {
      lappend cells [$iterm getInst]
    }
    if {$direction eq "backward" && [$iterm isOutputSignal]} {
      lappend cells [$iterm getInst]
    }
  }
  return $cells
}

# Nets one step further from a cell in the walk's direction
proc next_nets {inst direction} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {$direction eq "forward" && [$iterm isOutputSignal]} {
      lappend nets $net
    }
    if {$direction eq "backward" && [$iterm isInputSignal]} {
      lappend nets $net
    }
  }
  return $nets
}

# Walk from each stream pin to its registers
set found      [dict create]
set port_count 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![regexp {^(s_axis_|m_axis_)} $port]} {
    continue
  }
  set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
  set box       [$bterm getBBox]
  set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y     [expr {([$box yMin] + [$box yMax]) / 2}]
  set data_port [expr {![regexp {tready$} $port]}]

  set nets  [list [$bterm getNet]]
  set depth 0
  while {[llength $nets] > 0} {
    incr depth
    if {$depth > $max_depth} {
      utl::error FLW 975 "$port reaches logic deeper than $max_depth cells before a register."
    }
    set next {}
    foreach net $nets {
      foreach inst [net_cells $net $direction] {
        if {[is_physical $inst]} {
          continue
        }
        set name [$inst getName]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
          utl::error FLW 976 "$port reaches the clock gate $name."
        }
        # A register reached from a data port takes that port's pin
        if {![dict exists $found $name] || ($data_port && [is_register $inst])} {
          dict set found $name [list $inst $pin_x $pin_y $direction $depth]
        }
        if {![is_register $inst]} {
          lappend next {*}[next_nets $inst $direction]
        }
      }
    }
    set nets [lsort -unique $next]
  }
  incr port_count
}

# Registers beside their pins, and the logic behind an output pin
set place [dict create]
dict for {name entry} $found {
  lassign $entry inst pin_x pin_y direction depth
  if {[is_register $inst]} {
    dict set place $name [list [expr {$pin_x + round($register_offset * $dbu)}] $pin_y]
  } elseif {$direction eq "backward"} {
    dict set place $name [list [expr {$pin_x + round($logic_offset * $dbu)}] $pin_y]
  }
}

# Logic behind an input pin, deepest first, at the mean height of the
# cells that it feeds, so that a wide fanout is spread along the band
set pending {}
dict for {name entry} $found {
  if {![dict exists $place $name]} {
    lappend pending [list [lindex $entry 4] $name]
  }
}
foreach item [lsort -integer -decreasing -index 0 $pending] {
  set name [lindex $item 1]
  lassign [dict get $found $name] inst pin_x pin_y
  set heights {}
  foreach net [next_nets $inst forward] {
    foreach sink [net_cells $net forward] {
      set sink_name [$sink getName]
      if {[dict exists $place $sink_name]} {
        lappend heights [lindex [dict get $place $sink_name] 1]
      }
    }
  }
  if {[llength $heights] > 0} {
    set pin_y [expr {round([tcl::mathop::+ {*}$heights] / double([llength $heights]))}]
  }
  dict set place $name [list [expr {$pin_x + round($logic_offset * $dbu)}] $pin_y]
}

# Move
dict for {name point} $place {
  set inst [lindex [dict get $found $name] 0]
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
}
utl::info FLW 977 "Moved [dict size $place] cells of $port_count stream ports beside their pins."
