# ---------------------------------------------------------------------
# scan_swap.tcl: replace the top's flops by SDFH scan flops
# ---------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 951 "scan_en drives nothing."
}

# Masters by drive and flavour
set scan_masters [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^SDFHx([1-3])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive flavour]} {
      dict set scan_masters $drive$flavour $master
    }
  }
}

# =====================================================================
# Swap
# =====================================================================
# odb keeps no instance whose master changes its pins, so every flop is
# made again under its own name. A flop that already has a place keeps
# it, so that the script also runs on a placed database.
set swapped 0
set others  {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential]
        && ![regexp {^(SDFH|ICG)} $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  if {![dict exists $scan_masters $drive$flavour]} {
    utl::error FLW 952 "No SDFHx${drive}_ASAP7_75t_$flavour in the libraries."
  }

  set name      [$inst getName]
  set status    [$inst getPlacementStatus]
  set location  [$inst getLocation]
  set orient    [$inst getOrient]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [dict get $scan_masters $drive$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SE] connect $scan_enable

  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $flop setOrient $orient
    $flop setLocation {*}$location
    $flop setPlacementStatus $status
  }
  incr swapped
}

# Any other sequential cell would be left off the chains
if {[llength $others] > 0} {
  utl::error FLW 953 "Flops without a scan form: [lrange $others 0 9]"
}

utl::info FLW 954 "Swapped $swapped flops for scan flops."
