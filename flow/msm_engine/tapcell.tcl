# ---------------------------------------------------------------------
# tapcell.tcl: well taps, also in the short channel rows
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo \
  -halo_width_y $row_halo \
  -row_min_width 0

# Spine centre keep-out for the root of the H-tree
# Taps that fall inside it move to its nearer side, which widens their
# row's gap by at most half the keep-out, and a hard blockage then
# covers it.
set block [ord::get_db_block]
set lo [ord::microns_to_dbu $middle_lo]
set hi [ord::microns_to_dbu $middle_hi]
set bottom [ord::microns_to_dbu $keepout_bottom]
set top [ord::microns_to_dbu $keepout_top]
set moved 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "CORE_WELLTAP" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] <= $lo || [$box xMin] >= $hi || [$box yMin] < $bottom || [$box yMin] >= $top } {
    continue
  }
  if { [$box xMin] - $lo < $hi - [$box xMax] } {
    set x [expr { $lo - [$box getDX] }]
  } else {
    set x $hi
  }
  set status [$inst getPlacementStatus]
  $inst setPlacementStatus PLACED
  $inst setLocation $x [$box yMin]
  $inst setPlacementStatus $status
  incr moved
}
utl::info FLW 904 "Moved $moved taps out of the spine centre keep-out."
create_blockage -region [list $middle_lo $keepout_bottom $middle_hi $keepout_top]
