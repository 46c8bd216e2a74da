# ---------------------------------------------------------------------
# htree.tcl: clk H-tree to the slice taps, axil_clk trunk
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

set db    [ord::get_db]
set block [ord::get_db_block]

set trunk_cell  BUFx16f_ASAP7_75t_L
set branch_cell BUFx16f_ASAP7_75t_L
set leaf_cell   BUFx12f_ASAP7_75t_L
set top_cell    BUFx8_ASAP7_75t_L

# =====================================================================
# Helpers
# =====================================================================
# Buffer at a row site near (x, y) um, fixed so that legalization
# moves the logic around it
proc htree_buffer {name master_name x y input output} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 951 "No cell $master_name."
  }
  set inst [odb::dbInst_create $block $master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output

  set dbu_x [ord::microns_to_dbu $x]
  set dbu_y [ord::microns_to_dbu $y]
  set best ""
  foreach row [$block getRows] {
    lassign [$row getOrigin] row_x row_y
    set site [$row getSite]
    set width [expr {[$row getSiteCount] * [$site getWidth]}]
    if {$dbu_x < $row_x || $dbu_x + [$master getWidth] > $row_x + $width} {
      continue
    }
    set distance [expr {abs($row_y - $dbu_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  if {$best eq ""} {
    utl::error FLW 952 "No row under $name at ($x, $y)."
  }
  set row [lindex $best 1]
  lassign [$row getOrigin] row_x row_y
  set site_width [[$row getSite] getWidth]
  set site_x [expr {$row_x + (($dbu_x - $row_x) / $site_width) * $site_width}]
  $inst setOrient [$row getOrient]
  $inst setLocation $site_x $row_y
  $inst setPlacementStatus FIRM
  return $inst
}

proc clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 953 "No net on port $name."
  }
  return [$bterm getNet]
}

proc pin_x {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [ord::dbu_to_microns $x]
}

# =====================================================================
# Clock gates by column and size
# =====================================================================
# A gate's registers are split by column and then into groups of at
# most gate_loads, west to east, and every group after the first gets
# a copy of the gate. A gate with 930 registers had a tree of four
# levels and 237 ps after it, so its registers came 150 ps after the
# slices' registers and its enable lost as much of the cycle. Each copy
# has a tree of one or two levels and is clocked nearer its registers.
set gate_loads 64

set tap_x {}
foreach iterm [[port_net clk] getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend tap_x [pin_x $iterm]
  }
}
set tap_x [lsort -real -unique $tap_x]
set column_bounds {}
foreach west [lrange $tap_x 0 end-1] east [lrange $tap_x 1 end] {
  lappend column_bounds [expr {($west + $east) / 2.0}]
}

proc column_of {x bounds} {
  set index 0
  foreach bound $bounds {
    if {$x >= $bound} {
      incr index
    }
  }
  return $index
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set by_column [dict create]
  foreach iterm [$gated getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set x [pin_x $iterm]
    dict lappend by_column [column_of $x $column_bounds] [list $x $iterm]
  }
  set groups {}
  foreach index [lsort -integer [dict keys $by_column]] {
    set loads [lsort -real -index 0 [dict get $by_column $index]]
    set count [expr {([llength $loads] + $gate_loads - 1) / $gate_loads}]
    set size [expr {([llength $loads] + $count - 1) / $count}]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      lappend groups [lmap load [lrange $loads $first [expr {$first + $size - 1}]] {lindex $load 1}]
    }
  }

  # The gate keeps the first group and moves to its middle
  if {[llength $groups] > 1} {
    set sum_x 0
    set sum_y 0
    foreach iterm [lindex $groups 0] {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength [lindex $groups 0]]
    $gate setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  }
  set part 0
  foreach loads [lrange $groups 1 end] {
    incr part
    set name "[$gate getName]_part$part"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [clock_net "${name}_gclk"]
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set count [llength $loads]
    $copy setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
utl::info FLW 950 "Copied clock gates $copies times."

# =====================================================================
# Taps
# =====================================================================
# A slice's tap is its clk pin at the middle of its spine edge. Slices
# stand in four columns, one above and one below the spine.
set clk_net [port_net clk]
set taps {}
set top_sinks {}
foreach iterm [$clk_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lappend taps [list [pin_x $iterm] $iterm]
  } else {
    lappend top_sinks $iterm
  }
}
if {[llength $taps] != 8} {
  utl::error FLW 954 "Found [llength $taps] slice clock pins, not 8."
}
set taps [lsort -real -index 0 $taps]
set columns {}
foreach {lower upper} $taps {
  set x [lindex $lower 0]
  if {abs([lindex $upper 0] - $x) > 0.01} {
    utl::error FLW 955 "Slice taps at $x and [lindex $upper 0] um do not share a column."
  }
  lappend columns [list $x [lindex $lower 1] [lindex $upper 1]]
}

set spine_y [expr {($spine_bottom + $spine_top) / 2.0}]
set column_x [lmap column $columns {lindex $column 0}]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2.0}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2.0}]
set root_x [expr {($west_x + $east_x) / 2.0}]
utl::info FLW 956 [format "H-tree root at (%.3f, %.3f) um, clk pin at x = %.3f um" \
  $root_x $spine_y $clk_x]

# =====================================================================
# Keep-outs
# =====================================================================
# The trunk channel and the spine centre were kept free of logic for
# the trunks and the root. Their blockages go now, since the buffers
# stand in them and legalization refuses fixed cells under a blockage.
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {abs([ord::dbu_to_microns $box_x] - $clk_x) < 5.0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
utl::info FLW 959 "Removed $removed trunk and root keep-outs."

# =====================================================================
# clk tree
# =====================================================================
# Every sink leaves the port's net, which then feeds only the trunk.
foreach iterm [$clk_net getITerms] {
  $iterm disconnect
}

# Trunk up the middle channel on M7, from a buffer at the pin
set trunk_net [clock_net htree_trunk]
htree_buffer htree_pin_buf $trunk_cell $clk_x 0.5 $clk_net $trunk_net

# Root at the spine centre, arms along the spine on M6. Every arm and
# branch is a net of its own from a buffer of its own, since the
# router's tree for a net with two far sinks served the west side
# 10 ps after the east. The pair of buffers stands side by side.
set pair_offset 1.2
set arm_nets {}
foreach side {west east} shift [list [expr {-$pair_offset}] 0.0] {
  set net [clock_net htree_arm_$side]
  htree_buffer htree_root_${side}_buf $branch_cell [expr {$root_x + $shift}] $spine_y \
    $trunk_net $net
  lappend arm_nets $net
}

set branch_nets {}
foreach side {west east} x [list $west_x $east_x] arm $arm_nets {
  foreach way {west east} shift [list [expr {-$pair_offset}] 0.0] {
    set net [clock_net htree_branch_[llength $branch_nets]]
    htree_buffer htree_${side}_${way}_buf $branch_cell [expr {$x + $shift}] $spine_y \
      $arm $net
    lappend branch_nets $net
  }
}

# Leaves at the four column centres, with drops of half the spine on
# M7 to the taps above and below
set top_nets {}
set gate_nets {}
foreach column $columns index {0 1 2 3} {
  lassign $column x lower upper
  set branch [lindex $branch_nets $index]
  set leaf_net [clock_net htree_leaf_$index]
  htree_buffer htree_leaf_buf_$index $leaf_cell $x $spine_y $branch $leaf_net
  $lower connect $leaf_net
  $upper connect $leaf_net

  # The top's registers of this column hang on a buffer of their own at
  # the leaf, so that their tree does not load the taps, and its clock
  # gates on another, so that each gated branch can be delayed alone.
  set top_net [clock_net htree_top_$index]
  htree_buffer htree_top_buf_$index $top_cell $x [expr {$spine_y + 1.0}] $leaf_net $top_net
  lappend top_nets $top_net
  set gate_net [clock_net htree_gate_$index]
  htree_buffer htree_gate_buf_$index $top_cell $x [expr {$spine_y - 1.0}] $leaf_net $gate_net
  lappend gate_nets $gate_net
}

# Top registers to the leaf of their column
set per_column {0 0 0 0}
foreach iterm $top_sinks {
  set index [column_of [pin_x $iterm] $column_bounds]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect [lindex $gate_nets $index]
  } else {
    $iterm connect [lindex $top_nets $index]
  }
  lset per_column $index [expr {[lindex $per_column $index] + 1}]
}
utl::info FLW 957 "Top clk sinks by column: $per_column"

# =====================================================================
# axil_clk trunk
# =====================================================================
# Beside the clk trunk in the middle channel, to a root beside the clk
# root, so that both clocks see the same wire across corners.
set axil_net [port_net axil_clk]
set axil_sinks [$axil_net getITerms]
foreach iterm $axil_sinks {
  $iterm disconnect
}
set axil_trunk [clock_net htree_axil_trunk]
htree_buffer htree_axil_pin_buf $trunk_cell $axil_clk_x 1.5 $axil_net $axil_trunk
set axil_root [clock_net htree_axil]
htree_buffer htree_axil_root_buf $top_cell $axil_clk_x [expr {$spine_y - 1.0}] \
  $axil_trunk $axil_root

# Its clock gates hang on a buffer of their own beside the root, as the
# clk gates do at each leaf, so that the ungated registers' line does
# not delay the gated branches as well.
set axil_gate_net [clock_net htree_axil_gate]
htree_buffer htree_axil_gate_buf $top_cell $axil_clk_x [expr {$spine_y - 2.0}] \
  $axil_trunk $axil_gate_net
foreach iterm $axil_sinks {
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm connect $axil_gate_net
  } else {
    $iterm connect $axil_root
  }
}

# =====================================================================
# Supplies, hand-built nets and the tree builder's nets
# =====================================================================
global_connect

set ::htree_nets [list htree_trunk htree_arm_west htree_arm_east \
  htree_branch_0 htree_branch_1 htree_branch_2 htree_branch_3 \
  htree_leaf_0 htree_leaf_1 htree_leaf_2 htree_leaf_3 htree_axil_trunk]
foreach name $::htree_nets {
  set_dont_touch [get_nets $name]
}

# Double width and spacing on the hand-built nets
# At the first global route the arms' 170 um of single-width M6 took
# 59 ps of the 250 ps from the pin to the taps.
create_ndr -name htree_double -width *2 -spacing *2
foreach name $::htree_nets {
  assign_ndr -ndr htree_double -net $name
}
foreach inst [$block getInsts] {
  if {[string match htree_* [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}
if {[info exists ::env(HTREE_LAYERS_TCL)]} {
  source $::env(HTREE_LAYERS_TCL)
}

# The tree builder takes only the nets below the hand-built tree: the
# top's column nets, the clock gates' column nets, the axil_clk root
# and every clock gate's output.
set build_nets [concat [lmap net $top_nets {$net getName}] \
                       [lmap net $gate_nets {$net getName}] htree_axil htree_axil_gate]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated ne "NULL"} {
      lappend build_nets [$gated getName]
    }
  }
}
set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {$build_nets}"
utl::info FLW 958 "Tree builder nets: [llength $build_nets]"

set_wire_rc -clock -layer M5
