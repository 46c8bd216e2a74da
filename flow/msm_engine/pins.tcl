# ---------------------------------------------------------------------
# pins.tcl: engine pin regions by edge
# ---------------------------------------------------------------------
source $::env(ENGINE_GEOMETRY)

set margin 0.5

# Streams and the core reset on the west edge, beside the spine
set_io_pin_constraint -pin_names [get_ports {s_axis_* m_axis_* rst_n}] \
  -region left:[expr { $spine_bottom + $margin }]-[expr { $spine_top - $margin }]

# rst_n reaches s_axis_tready and m_axis_tvalid through one gate each,
# inside their shares of one clock cycle, so the three pins stand
# together.
set_io_pin_constraint -group -order -pin_names {s_axis_tready rst_n m_axis_tvalid}

# Register port on the north edge, above the middle channel of the top row
set_io_pin_constraint -pin_names [get_ports {s_axil_* axil_rst_n irq}] \
  -region top:[expr { $middle_lo + $margin }]-[expr { $middle_hi - $margin }]

# Scan on the east edge
set_io_pin_constraint -pin_names [get_ports {scan_*}] \
  -region right:[expr { $spine_bottom + $margin }]-[expr { $spine_top - $margin }]

# Clocks at the centre of the south edge
place_pin -pin_name clk -layer M7 -location [list $clk_x 0] -force_to_die_boundary
place_pin -pin_name axil_clk -layer M7 -location [list $axil_clk_x 0] -force_to_die_boundary
