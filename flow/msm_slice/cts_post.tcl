# ---------------------------------------------------------------------
# cts_post.tcl: SRAMs onto the register tree, timing repair
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# Net at the head of a tree branch
# Walks up from a clock net through the buffers of the tree to the net
# that the design itself drives (the clock port or a clock gate).
proc clock_source_net {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {![string match {BUF*} [[$inst getMaster] getName]]} {
      return $net
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Leaf buffers and their flops
set leaves {}
foreach inst [$block getInsts] {
  if {![string match {*DF*} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  lappend leaves [list $x $y [$driver getInst] [[clock_source_net $net] getName]]
}

# SRAM leaf buffers
# An SRAM clock pin loads a leaf net as much as 55 flops would. Each
# SRAM gets a copy of the leaf buffer nearest to it, from the same
# branch, driven by that buffer's input net, so it is clocked with the
# flops around it.
set index 0
foreach {name source} $::sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf leaf_x leaf_y buffer leaf_source
    if {$leaf_source ne $source} {
      continue
    }
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $buffer
      set place [list $leaf_x $leaf_y]
    }
  }
  if {$best eq ""} {
    error "cts_post: no leaf of $source near $name"
  }

  set copy [odb::dbInst_create $block [$best getMaster] sram_clkbuf_$index]
  set net [odb::dbNet_create $block sram_clknet_$index]
  $net setSigType CLOCK
  [$copy findITerm A] connect [[$best findITerm A] getNet]
  [$copy findITerm Y] connect $net
  $pin connect $net
  $copy setLocation {*}$place
  $copy setPlacementStatus PLACED
  puts [format "cts_post: %s clk from a copy of %s (%.1f um)" $name [$best getName] \
    [ord::dbu_to_microns $best_distance]]
  incr index
}

# Supplies of the new buffers
add_global_connection -net VDD -inst_pattern {sram_clkbuf_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {sram_clkbuf_.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match sram_clkbuf_* [$inst getName]]} {
    foreach supply {VDD VSS} {
      if {[[$inst findITerm $supply] getNet] eq "NULL"} {
        error "cts_post: [$inst getName] $supply is not connected"
      }
    }
  }
}
detailed_placement

# Port budgets from the tree
# The constraints place the port delays at the mean arrival of the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement
