# ---------------------------------------------------------------------
# cts_post.tcl: SRAM clock lines, timing repair
# ---------------------------------------------------------------------

set block [ord::get_db_block]

# =====================================================================
# SRAM clock lines
# =====================================================================
# The tree builder gives the SRAMs a macro tree of their own, which
# clocks them well ahead of the flops. Each SRAM then gets a line of
# buffers in front of its clock pin until it is clocked within half a
# stage of the flops' mean arrival. Hanging the SRAMs on leaves of the
# register tree instead left them up to 50 ps after the latest flop,
# from the wire between the column edge and the nearest leaf.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
unset_timing_derate

proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  set at [string first "(clk ^) r " $text]
  if {$at < 0} {
    error "cts_post: no rising clk arrival at [get_full_name $pin]"
  }
  scan [string range $text [expr {$at + 10}] end] %f:%f early late
  return $late
}

set flop_times {}
set sram_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[get_property [$pin instance] is_macro]} {
    lappend sram_pins $pin
  } else {
    lappend flop_times [clock_arrival $pin]
  }
}
set target [expr {[tcl::mathop::+ {*}$flop_times] / double([llength $flop_times])}]

set line_cell BUFx4_ASAP7_75t_R
set index 0
foreach pin $sram_pins {
  set sram [$block findInst [get_full_name [$pin instance]]]
  lassign [[$sram findITerm clk] getAvgXY] found x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set before [clock_arrival $pin]
  set now $before
  set step 0.0
  set stages 0
  while {$target - $now > $step / 2.0 && $stages < 20} {
    incr stages
    incr index
    insert_buffer -buffer_cell $line_cell -load_pins $pin -location $location \
      -buffer_name sram_clkbuf_$index -net_name sram_clknet_$index
    set_dont_touch [get_cells sram_clkbuf_$index]
    estimate_parasitics -placement
    set later [clock_arrival $pin]
    set step [expr {$later - $now}]
    set now $later
  }
  puts [format "cts_post: %s clk from %.1f to %.1f ps with %d stages (flops %.1f ps)" \
    [$sram getName] $before $now $stages $target]
}

# Supplies of the new buffers
add_global_connection -net VDD -inst_pattern {sram_clkbuf_.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {sram_clkbuf_.*} -pin_pattern {^VSS$} -ground
global_connect
foreach inst [$block getInsts] {
  if {[string match sram_clkbuf_* [$inst getName]]} {
    foreach supply {VDD VSS} {
      if {[[$inst findITerm $supply] getNet] eq "NULL"} {
        error "cts_post: [$inst getName] $supply is not connected"
      }
    }
  }
}
detailed_placement

# Port budgets from the tree
# The constraints place the port delays at the mean arrival of the
# registers, which exists only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold repair
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# =====================================================================
# Port buffers
# =====================================================================
# The placement's repair turns some port buffers into single
# inverters, which serve as well. Only the buffers added here are held,
# since holding every port's buffer took sizes from the global-route
# repair and cost 1.5 ps of routed setup.
source [file join [file dirname [info script]] .. port_buffers.tcl]
set added [add_port_buffers BUFx4_ASAP7_75t_R {clk} {^(BUF|HB|INV)}]
if {[llength $added] > 0} {
  foreach cell $added {
    set_dont_touch $cell
  }
  global_connect
  detailed_placement
  check_placement
  estimate_parasitics -placement
}
