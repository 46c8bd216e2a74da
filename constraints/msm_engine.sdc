# ---------------------------------------------------------------------
# msm_engine.sdc: engine timing constraints, flow and sign-off modes
# ---------------------------------------------------------------------

# Times are in ps and loads in fF, the units of the ASAP7 Liberty.
# The flow reads this file alone and leaves scan_en free, so that
# shift paths are timed and hold-repaired in the flow. The mode files
# set sdc_mode to func or shift and source it.
if {![info exists sdc_mode]} {
  set sdc_mode flow
}

# =====================================================================
# Clocks
# =====================================================================
# axil_clk is clk divided by two outside the engine. Its rising edges
# fall on every second rising edge of clk, so both are created on
# their ports with aligned waveforms and timed as one synchronous
# pair, without exceptions between them.
if {$sdc_mode eq "shift"} {
  set clk_period  5000.0
  set axil_period 5000.0
} else {
  set clk_period  666.7
  set axil_period 1333.4
}
create_clock -name clk      -period $clk_period  [get_ports clk]
create_clock -name axil_clk -period $axil_period [get_ports axil_clk]

set_clock_uncertainty -setup 20 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# =====================================================================
# Mode
# =====================================================================
# scan_en is held low in functional operation and high while the
# chains shift, so each sign-off mode times only its own paths.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
} elseif {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# In the flow alone, paths from scan_en and the scan inputs and to the
# scan outputs are bound by the shift cycle, not by clk. scan_en only
# changes while the chains shift at 5,000 ps, and it is held at 0 in
# functional operation, where it also holds the slices' scan inputs and
# the engine's scan outputs at 0. Sign-off's own modes time these paths
# exactly (constants in func, the 5,000 ps clock in shift), so this
# bound cannot hide a miss there.
if {$sdc_mode eq "flow"} {
  set_max_delay 3500 -from [get_ports scan_en]
  set_max_delay 3500 -from [get_ports scan_in*]
  set_max_delay 3500 -to [get_ports scan_out*]
}

# =====================================================================
# Derates
# =====================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros inside the slices have one typical view, which stands
# in for every corner, so they take twice the derate of the cells.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram_256x64]

# =====================================================================
# Port electrical environment
# =====================================================================
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# =====================================================================
# Port budgets
# =====================================================================
# Budgets count from the mean clock arrival at the registers of each
# clock, as the locked limits of the engine ask. The scan chains, held
# in functional mode, take the 300 ps of all other ports against clk,
# which has a rising edge at every edge of axil_clk. In shift mode both
# clocks have one period and every port is timed against clk.
source /opt/signoff/sdc.tcl
set outside      [at_mean_arrival clk]
set outside_axil [at_mean_arrival axil_clk]

set axil_inputs       [get_ports {axil_rst_n s_axil_awaddr* s_axil_awvalid s_axil_wdata*
                                  s_axil_wstrb* s_axil_wvalid s_axil_bready s_axil_araddr*
                                  s_axil_arvalid s_axil_rready}]
set axil_outputs      [get_ports {irq s_axil_awready s_axil_wready s_axil_bresp* s_axil_bvalid
                                  s_axil_arready s_axil_rdata* s_axil_rresp* s_axil_rvalid}]
set charge_inputs     [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set potential_outputs [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]
set clk_inputs        [get_ports {rst_n scan_en scan_in*}]

if {$sdc_mode eq "shift"} {
  set_input_delay  {*}$outside -max 1000 [all_inputs -no_clocks]
  set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
  set_output_delay {*}$outside -max 1000 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]
} else {
  # Charge stream
  set_input_delay  {*}$outside      -max 250 $charge_inputs
  set_input_delay  {*}$outside      -min 0   $charge_inputs
  set_output_delay {*}$outside      -max 250 [get_ports s_axis_tready]
  set_output_delay {*}$outside      -min 0   [get_ports s_axis_tready]

  # Potential stream
  set_input_delay  {*}$outside      -max 300 [get_ports m_axis_tready]
  set_input_delay  {*}$outside      -min 0   [get_ports m_axis_tready]
  set_output_delay {*}$outside      -max 300 $potential_outputs
  set_output_delay {*}$outside      -min 0   $potential_outputs

  # Register port, reset and interrupt on axil_clk
  set_input_delay  {*}$outside_axil -max 600 $axil_inputs
  set_input_delay  {*}$outside_axil -min 0   $axil_inputs
  set_output_delay {*}$outside_axil -max 600 $axil_outputs
  set_output_delay {*}$outside_axil -min 0   $axil_outputs

  # Core reset and scan
  set_input_delay  {*}$outside      -max 300 $clk_inputs
  set_input_delay  {*}$outside      -min 0   $clk_inputs
  set_output_delay {*}$outside      -max 300 [get_ports scan_out*]
  set_output_delay {*}$outside      -min 0   [get_ports scan_out*]
}

# Shift mode counts the register port's minimum delays from clk, whose
# registers are clocked about 20 ps before the axil_clk registers. The
# flow holds the register port to both, so that its hold repair covers
# both sign-off modes.
#
# On the flat engine the mean clk arrival also counts the slices'
# registers, which the tree clocks about 11 ps before the top's own, so
# flat timing sees the register port's inputs that much earlier. The
# routed ECO alone holds them 15 ps before the top's mean, since the
# same bound in the tree stage's repair moved cells and wires elsewhere
# and opened a new hold miss (run 014).
if {$sdc_mode eq "flow"} {
  set axil_shift_min 0
  if {[info exists ::routed_eco] && $::routed_eco} {
    set axil_shift_min -15
  }
  set_input_delay  {*}$outside -min $axil_shift_min -add_delay $axil_inputs
  set_output_delay {*}$outside -min 0 -add_delay $axil_outputs
}
