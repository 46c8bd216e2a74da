# ---------------------------------------------------------------------
# picture_routed.tcl: picture of the routed engine
# ---------------------------------------------------------------------
foreach lef $::env(IMAGE_LEFS) {
  read_lef $lef
}
read_def $::env(IMAGE_DEF)

# The power grid covers everything and is left out, as are the tracks.
set options {}
foreach item {
  {Nets/Power false} {Nets/Ground false}
  {Tracks/Pref false} {{Tracks/Non Pref} false}
} {
  lappend options -display_option $item
}
save_image -width 800 {*}$options [file normalize $::env(IMAGE_OUT)]
