# ---------------------------------------------------------------------
# scan_swap.tcl: replace the slice's flops by SDFH scan flops
# ---------------------------------------------------------------------

# Each DFFHQNxN becomes the SDFHxN of its flavour, with its clock, data
# and output nets, and SE on scan_en. SI stays open until the chains
# are stitched by location after the first global placement.
# odb's swapMaster refuses masters with other pins, so each flop is
# destroyed and made again under its own name.
set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  utl::error FLW 931 "scan_en drives nothing."
}

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} \
          [[$inst getMaster] getName] -> drive flavour]} {
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$master eq "NULL"} {
    utl::error FLW 932 "No SDFHx${drive}_ASAP7_75t_$flavour in the libraries."
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 933 "Swapped $swapped flops for scan flops."
