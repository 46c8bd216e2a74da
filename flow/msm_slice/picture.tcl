# ---------------------------------------------------------------------
# picture.tcl: image of the placed slice from its DEF
# ---------------------------------------------------------------------

read_lef $::env(TECH_LEF)
foreach lef $::env(CELL_LEFS) {
  read_lef $lef
}
read_lef $::env(SRAM_LEF)
read_def $::env(DEF)

# Cells and macros only
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/*" visible true

set die [[ord::get_db_block] getDieArea]
save_image -resolution 0.1 -area [list 0 0 \
  [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] $::env(PNG)
