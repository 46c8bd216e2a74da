# ---------------------------------------------------------------------
# clock_arrival.tcl: clock arrivals and branches of the top
# ---------------------------------------------------------------------

# Late rising arrival of the clock at the pin, or "" where it does not
# reach the pin. Derates count as the caller has left them.
proc arrival {pin clock} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0} {
    return ""
  }
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return $late
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Head of a register's branch: the clock gate that it hangs on, or the
# hand-built net above its tree
proc branch_root {net} {
  while {![string match htree_* [$net getName]]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return [$net getName]
}
