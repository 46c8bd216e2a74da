# ---------------------------------------------------------------------
# macros.tcl: place the eight slices and the keep-out areas
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

set block [ord::get_db_block]

# Find the slices
set slices [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "msm_slice" } {
    dict set slices [$inst getName] $inst
  }
}
if { [dict size $slices] != 8 } {
  utl::error FLW 901 "Expected 8 instances of msm_slice, found [dict size $slices]."
}

# Place them where floorplan.py puts them, with their pins on the top's
# tracks
foreach place $slice_places {
  lassign $place index x y orientation
  set name u_slice$index
  if { ![dict exists $slices $name] } {
    utl::error FLW 902 "No slice instance named $name."
  }
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [dict get $slices $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 903 [format "%s %s at %.3f %.3f to %.3f %.3f" $name $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Placement blockages over the slices
foreach inst [dict values $slices] {
  set box [$inst getBBox]
  create_blockage -region [list \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
    [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
}

# Clock trunk keep-out
# The middle channel of the bottom row stays free for the trunk from the
# clk pin. Its blockage stops short of the end taps of the channel rows,
# which a hard blockage over them would flag. The spine centre is kept
# in tapcell.tcl, once its taps are known.
# The channel's rows start and end on the site grid of the core.
set tap_width [ord::dbu_to_microns [[[ord::get_db] findMaster $::env(TAP_CELL_NAME)] getWidth]]
set site_width 0.054
set row_lo [expr { $core_left + ceil(($middle_lo + $row_halo - $core_left) / $site_width - 1e-6) * $site_width }]
set row_hi [expr { $core_left + floor(($middle_hi - $row_halo - $core_left) / $site_width + 1e-6) * $site_width }]
set trunk_lo [expr { $row_lo + $tap_width }]
set trunk_hi [expr { $row_hi - $tap_width }]
create_blockage -region [list $trunk_lo 0 $trunk_hi $spine_bottom]
