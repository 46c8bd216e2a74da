# ---------------------------------------------------------------------
# report_figures.tcl: cell and routing figures of a stage report
# ---------------------------------------------------------------------
# Both procs write through the line proc of the sourcing report.

# =====================================================================
# Cells
# =====================================================================
proc cell_figures {block clock_patterns} {
  set flavours [dict create L 0 R 0 SL 0]
  set cell_area 0.0
  set hold_area 0.0
  set hold_buffers 0
  set clock_buffers 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] \
                  * [ord::dbu_to_microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
    set name [$inst getName]
    if {[string match hold* $name]} {
      incr hold_buffers
      set hold_area [expr {$hold_area + $area}]
    }
    foreach pattern $clock_patterns {
      if {[string match $pattern $name]} {
        incr clock_buffers
        break
      }
    }
  }

  set cells [expr {[dict get $flavours L] + [dict get $flavours R] + [dict get $flavours SL]}]
  line "cells" $cells ""
  foreach flavour {L R SL} {
    line "cells $flavour" [format %.1f [expr {100.0 * [dict get $flavours $flavour] / $cells}]] %
  }
  line "cell area" [format %.1f $cell_area] um2
  line "clock buffers" $clock_buffers ""
  line "hold buffers" $hold_buffers ""
  line "hold buffer area" [format %.1f [expr {100.0 * $hold_area / $cell_area}]] "% of cells"
}

# =====================================================================
# Routing
# =====================================================================
# Overflow is summed over the edges in the last congestion report of
# the stage. The router writes that file only for a congested route,
# and make removes the old one first, so a missing file counts as none.
proc routing_figures {block} {
  if {$::env(PARASITICS) ne "placement"} {
    set congestion $::env(ORFS_REPORTS)/congestion_post_recover_power.rpt
    set overflow 0
    set edges 0
    if {[file exists $congestion]} {
      set channel [open $congestion]
      foreach text [split [read $channel] \n] {
        if {[regexp {congestion:([0-9]+)} $text -> tracks]} {
          incr overflow $tracks
          incr edges
        }
      }
      close $channel
    }
    line "overflow" $overflow tracks
    line "congested edges" $edges ""
  }

  if {$::env(PARASITICS) eq "extracted"} {
    set channel [open $::env(ORFS_REPORTS)/5_route_drc.rpt]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    line "router DRC violations" $violations ""

    # Signal nets with two or more pins and no wire
    set unrouted 0
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        incr unrouted
      }
    }
    line "unrouted nets" $unrouted ""
  }
}
