# ---------------------------------------------------------------------
# image.tcl: picture of the placed engine
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The power grid covers the cells and is left out, as are the tracks.
set hidden {
  {Nets/Power false} {Nets/Ground false}
  {Tracks/Pref false} {{Tracks/Non Pref} false}
}
set options {}
foreach item $hidden {
  lappend options -display_option $item
}

save_image -width 2400 {*}$options [file normalize $::env(IMAGE_OUT)/placed.png]

# Spine west end, where the streams enter
save_image -width 2400 {*}$options \
  -area [list 0 [expr { $spine_bottom - 10 }] 220 [expr { $spine_top + 10 }]] \
  [file normalize $::env(IMAGE_OUT)/placed_spine_west.png]

# Small copy for the README
if {[info exists ::env(IMAGE_SMALL)]} {
  save_image -width 800 {*}$options [file normalize $::env(IMAGE_SMALL)]
}
