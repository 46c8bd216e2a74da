# ---------------------------------------------------------------------
# scan_stitch.tcl: stitch the slice's four scan chains by location
# ---------------------------------------------------------------------

set chains       4
set band_height  5.4

set block [ord::get_db_block]

# Net of a port, made if the port has none
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 941 "No port $name."
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Output net of a flop, made if nothing reads it yet
proc flop_output {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Hands the port scan_out[i] to the last flop of its chain. The RTL ties
# it low, so the tie cell and any port buffer before it are passed.
proc drive_scan_out {block name net} {
  set bterm [$block findBTerm $name]
  set sink $bterm
  set old [$bterm getNet]
  while {$old ne "NULL"} {
    set driver ""
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set sink [$inst findITerm A]
      set old [$sink getNet]
      continue
    }
    if {![string match TIELO* $master]} {
      utl::error FLW 942 "$name is driven by $master, not by a tie cell."
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if {$old ne "NULL" && [llength [$old getITerms]] <= 1 && [llength [$old getBTerms]] == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# =====================================================================
# Order
# =====================================================================
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $inst]
  }
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 943 "Only $count scan flops."
}
set flops [lsort -real -index 0 $flops]

# =====================================================================
# Chains
# =====================================================================
# The flops are cut into strips of equal count, west to east, one chain
# each, and a strip is walked in bands from the port edge up, east and
# west in turn. SDFH has QN only, so every flop inverts the shifted data.
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last  [expr {($chain + 1) * $count / $chains - 1}]

  set strip {}
  foreach flop [lrange $flops $first $last] {
    lassign $flop x y inst
    set band [expr {int($y / $band_height)}]
    set key [expr {$band % 2 ? -$x : $x}]
    lappend strip [list $band $key $inst]
  }
  set strip [lsort -real -index 1 $strip]
  set strip [lsort -integer -index 0 $strip]

  set net [port_net $block "scan_in\[$chain\]"]
  foreach flop $strip {
    set inst [lindex $flop 2]
    [$inst findITerm SI] connect $net
    set net [flop_output $block $inst]
  }
  drive_scan_out $block "scan_out\[$chain\]" $net

  utl::info FLW 944 "Chain $chain: [llength $strip] flops."
}
