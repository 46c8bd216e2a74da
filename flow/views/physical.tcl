# ---------------------------------------------------------------------
# physical.tcl: abstract LEF and netlists of a routed level
# ---------------------------------------------------------------------

read_db $::env(VIEWS_DB)

write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)

# Physical-only cells
# A master in use without a signal pin must match one of the patterns,
# so that a new kind of filler can't stay in the netlist unnoticed.
set kinds {}
set physical {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![dict exists $kinds $name]} {
    set kind logic
    foreach pattern $::env(VIEWS_PHYSICAL) {
      if {[string match $pattern $name]} {
        set kind physical
      }
    }
    if {$kind eq "logic"} {
      set signals 0
      foreach term [$master getMTerms] {
        if {[$term getSigType] eq "SIGNAL"} {
          incr signals
        }
      }
      if {!$signals} {
        set kind unmatched
      }
    }
    dict set kinds $name $kind
  }
  if {[dict get $kinds $name] ne "logic"} {
    dict incr physical $name
  }
}

set unmatched [dict keys [dict filter $kinds value unmatched]]
if {[llength $unmatched]} {
  error "cells without signal pins outside '$::env(VIEWS_PHYSICAL)': $unmatched"
}
dict for {name count} $physical {
  puts "physical $name $count"
}

write_verilog -remove_cells [dict keys $physical] $::env(VIEWS_NETLIST)
write_verilog $::env(VIEWS_NETLIST_PHYSICAL)
