# ---------------------------------------------------------------------
# msm_slice.sdc: slice timing constraints, flow and sign-off modes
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
if {$sdc_mode eq "shift"} {
  set clk_period 5000.0
} else {
  set clk_period 666.7
}
create_clock -name clk -period $clk_period [get_ports clk]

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

# In the flow alone, paths from scan_en are bound by the shift cycle,
# not by clk, because scan_en only changes while the chains shift at
# 5,000 ps and is held at 0 in functional operation. Sign-off's own
# modes time them exactly (a constant in func, the 5,000 ps clock in
# shift), so this bound cannot hide a miss there.
if {$sdc_mode eq "flow"} {
  set_max_delay 3500 -from [get_ports scan_en]
}

# =====================================================================
# Derates
# =====================================================================
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM macros have one typical view, which stands in for every
# corner, so they take twice the derate of the cells.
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
# Budgets count from the mean clock arrival at the slice registers.
#
# Spine ports. Each input is launched by an output register of the top
# about 300 um away, and each output is captured by an input register
# of the top at a like distance. At the slow corner the top's part of
# an input takes about 55 ps of clock-to-output and 150 to 180 ps of
# repeated wire, and its part of an output the same wire and 25 ps of
# setup. The top registers may sit 30 ps off the slices' mean arrival,
# so the top needs up to 265 ps either way. It gets 300 ps, which
# leaves the slice 347 ps less the uncertainty for a port buffer, a
# short wire in the port band and a register.
#
# Crossbar. xbar_out is the slice's port register and xbar_in goes
# straight to the destination port register, while the top's 2:1
# multiplexer and spine register span up to three slice pitches in
# two cycles. The slice keeps 150 ps of each cycle, so the top gets
# 500 ps for its half of the distance. xbar_in leaves the spine
# register through at least its clock-to-output (about 20 ps at the
# fast corner) and two repeaters of the shortest route (about 20 ps),
# so its minimum input delay is 40 ps. A minimum of 0 left no hold
# and setup window for the port registers after the tree.
#
# Scan ports take the 300 ps that the engine gives its own, and in
# shift mode every port has 1,000 ps of the 5,000 ps cycle.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set spine_inputs  [get_ports {rst_n slice_id* seq_n* seq_coef* seq_weight* seq_first
                              seq_xy_start seq_turn_start chg_* pot_req pot_addr*}]
set spine_outputs [get_ports {seq_ready seq_xy_done seq_z_done pot_valid pot_data*}]
set scan_inputs   [get_ports {scan_en scan_in*}]

# The crossbar's minimum holds in shift mode too, since scan flops time
# their functional input at either value of scan_en.
set plain_inputs {}
foreach port [all_inputs -no_clocks] {
  if {![string match xbar_in* [get_full_name $port]]} {
    lappend plain_inputs $port
  }
}

if {$sdc_mode eq "shift"} {
  set_input_delay  {*}$outside -max 1000 [all_inputs -no_clocks]
  set_input_delay  {*}$outside -min 0    $plain_inputs
  set_input_delay  {*}$outside -min 40   [get_ports xbar_in*]
  set_output_delay {*}$outside -max 1000 [all_outputs]
  set_output_delay {*}$outside -min 0    [all_outputs]
} else {
  set_input_delay  {*}$outside -max 300 $spine_inputs
  set_input_delay  {*}$outside -min 0   $spine_inputs
  set_output_delay {*}$outside -max 300 $spine_outputs
  set_output_delay {*}$outside -min 0   $spine_outputs

  set_input_delay  {*}$outside -max 500 [get_ports xbar_in*]
  set_input_delay  {*}$outside -min 40  [get_ports xbar_in*]
  set_output_delay {*}$outside -max 500 [get_ports xbar_out*]
  set_output_delay {*}$outside -min 0   [get_ports xbar_out*]

  set_input_delay  {*}$outside -max 300 $scan_inputs
  set_input_delay  {*}$outside -min 0   $scan_inputs
  set_output_delay {*}$outside -max 300 [get_ports scan_out*]
  set_output_delay {*}$outside -min 0   [get_ports scan_out*]
}
