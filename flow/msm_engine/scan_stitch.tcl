# ---------------------------------------------------------------------
# scan_stitch.tcl: stitch the top's own scan chains by location
# ---------------------------------------------------------------------

set clk_chains    3
set first_port    32
set axil_port     35
set gate_master   AND2x2_ASAP7_75t_R

# Columns of the walk are eight row heights wide
set column_width  2.16

set db    [ord::get_db]
set block [ord::get_db_block]

# Net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 961 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Clock port and nearest clock gate behind a flop
proc clock_source {flop} {
  set gate ""
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [list [[lindex $bterms 0] getName] $gate]
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq ""} {
        set gate [$inst getName]
      }
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 962 "No clock port found behind [$flop getName]."
}

# Flops in columns that alternate up and down, east to west for a
# direction of -1
proc column_walk {flops direction column_width} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {int($x / $column_width)}]
    set rank   [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list [expr {$direction * $column}] $rank $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap flop $keyed {lindex $flop 2}]
}

# Chain order of a band of flops. Flops behind one clock gate are
# walked together, because a shift path between two gates spans two
# branches of the clock tree and needs hold buffers. Gates whose flops
# lie mostly in the lower half of the band follow each other from east
# to west, and the others come back.
proc chain_order {flops column_width} {
  set heights [lsort -real [lmap flop $flops {lindex $flop 1}]]
  set middle  [lindex $heights [expr {[llength $heights] / 2}]]

  set members [dict create]
  foreach flop $flops {
    dict lappend members [lindex $flop 3] $flop
  }

  set lower {}
  set upper {}
  dict for {gate part} $members {
    set x 0.0
    set y 0.0
    foreach flop $part {
      set x [expr {$x + [lindex $flop 0]}]
      set y [expr {$y + [lindex $flop 1]}]
    }
    set x [expr {$x / [llength $part]}]
    set y [expr {$y / [llength $part]}]
    if {$y < $middle} {
      lappend lower [list [expr {-$x}] $part]
    } else {
      lappend upper [list $x $part]
    }
  }

  set order {}
  foreach half [list [lsort -real -index 0 $lower] [lsort -real -index 0 $upper]] \
          direction {-1 1} {
    foreach entry $half {
      lappend order {*}[column_walk [lindex $entry 1] $direction $column_width]
    }
  }
  return $order
}

# AND of a chain end with scan_en, placed inside the core beside the
# port that it serves. The port nets then stay short, and the long
# wires into the core are internal nets, which the repair buffers.
proc scan_gate {block master name port enable input output} {
  set gate [odb::dbInst_create $block $master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $output

  set core [$block getCoreArea]
  set pin  [[$block findBTerm $port] getBBox]
  set x [expr {min([$pin xMin], [$core xMax] - [[$gate getMaster] getWidth])}]
  set y [expr {max([$core yMin], min([$pin yMin], [$core yMax] - [[$gate getMaster] getHeight]))}]
  $gate setLocation [expr {max($x, [$core xMin])}] $y
  $gate setPlacementStatus PLACED
}

# =====================================================================
# Flops by clock
# =====================================================================
set groups  [dict create clk {} axil_clk {}]
set gate_of [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_source $inst] root gate
  if {![dict exists $groups $root]} {
    utl::error FLW 963 "[$inst getName] is clocked by $root."
  }
  if {$gate eq ""} {
    set gate $root
  }
  dict set gate_of $inst $gate
  lassign [$inst getLocation] x y
  dict lappend groups $root [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst $gate]
}

set clk_flops [dict get $groups clk]
set count [llength $clk_flops]
if {$count < $clk_chains || [llength [dict get $groups axil_clk]] == 0} {
  utl::error FLW 964 "Too few scan flops: $count on clk,\
    [llength [dict get $groups axil_clk]] on axil_clk."
}

# =====================================================================
# Chains
# =====================================================================
# The clk flops are cut into bands of equal count from south to north,
# one chain each. The axil_clk flops form a chain of their own.
set chains {}
set clk_flops [lsort -real -index 1 $clk_flops]
for {set chain 0} {$chain < $clk_chains} {incr chain} {
  set first [expr {$chain * $count / $clk_chains}]
  set last  [expr {($chain + 1) * $count / $clk_chains - 1}]
  lappend chains [expr {$first_port + $chain}] \
    [chain_order [lrange $clk_flops $first $last] $column_width]
}
lappend chains $axil_port [chain_order [dict get $groups axil_clk] $column_width]

set gate_cell [$db findMaster $gate_master]
if {$gate_cell eq "NULL"} {
  utl::error FLW 965 "No $gate_master in the libraries."
}

# The gates take scan_en behind its port buffer, at the root of the
# tree that the placement's repair has built.
set enable [[$block findBTerm scan_en] getNet]
set loads [$enable getITerms]
if {[llength $loads] == 1} {
  set port_buffer [[lindex $loads 0] getInst]
  if {[regexp {^(BUF|HB)} [[$port_buffer getMaster] getName]]} {
    set enable [[$port_buffer findITerm Y] getNet]
  }
}

foreach {port flops} $chains {
  # Input gated by scan_en
  set net [odb::dbNet_create $block "scan_chain_in_$port"]
  scan_gate $block $gate_cell "scan_gate_in_$port" "scan_in\[$port\]" $enable \
    [port_net $block "scan_in\[$port\]"] $net

  # Shift path
  # SDFH has QN only, so the data are inverted at every flop.
  set changes 0
  set previous [dict get $gate_of [lindex $flops 0]]
  foreach flop $flops {
    if {[dict get $gate_of $flop] ne $previous} {
      set previous [dict get $gate_of $flop]
      incr changes
    }
    [$flop findITerm SI] connect $net
    set iterm [$flop findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
      $iterm connect $net
    }
  }

  # Output gated by scan_en
  # The RTL ties the port low, so its tie cell is removed and the gate
  # drives the port net in its place. A port buffer stays.
  set out_net [port_net $block "scan_out\[$port\]"]
  set driver [net_driver $out_net]
  while {$driver ne "" && [regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
    set out_net [[[$driver getInst] findITerm A] getNet]
    set driver [net_driver $out_net]
  }
  if {$driver ne ""} {
    set tie [$driver getInst]
    if {![string match TIELO* [[$tie getMaster] getName]]} {
      utl::error FLW 966 "scan_out\[$port\] is driven by [[$tie getMaster] getName], not by a tie cell."
    }
    odb::dbInst_destroy $tie
  }
  scan_gate $block $gate_cell "scan_gate_out_$port" "scan_out\[$port\]" $enable $net $out_net

  utl::info FLW 967 "Chain $port: [llength $flops] flops, $changes changes of clock gate."
}

# The gates come after the power grid, so they take its connections here
global_connect
