# ---------------------------------------------------------------------
# pdn.tcl: engine power grid, rails to M9 and slice taps
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

# Supply nets
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# =====================================================================
# Core grid
# =====================================================================
# Rails and straps up to M7 stay in the spine and the channels. M8 and
# M9 run over the whole engine, slices included.
define_pdn_grid -name core -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps
# The M7 offset puts the clock pins midway between two straps.
add_pdn_stripe -grid core -layer M5 -width 0.120 -pitch  5.40           -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -pitch  5.40           -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_stripe -grid core -layer M8 -width 1.600 -pitch 10.80           -offset 2.700 \
  -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.600 -pitch 10.80           -offset 2.700 \
  -extend_to_boundary

# Vias
# Cut pitches above M6 keep the via arrays to the spacing of the
# layout rules, which pdngen's default arrays break: V6 and V7 need
# 45 nm between cuts, and V8 arrays pass only at 0.114.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# =====================================================================
# Slices
# =====================================================================
# The M8 straps of the core grid reach down to the slices' M7 supply
# pins. The core grid's lower straps stop a row halo short of the
# slices: ending 0.27 um from the top row's port edge, the M5 straps
# left 103 spacing faults with the wires into the slices' M5 pins.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells msm_slice \
  -halo [list $row_halo $row_halo $row_halo $row_halo] \
  -grid_over_boundary
add_pdn_connect -grid slice -layers {M7 M8} -cut_pitch 0.078
