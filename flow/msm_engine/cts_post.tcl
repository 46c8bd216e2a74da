# ---------------------------------------------------------------------
# cts_post.tcl: top registers balanced to the slices, repair
# ---------------------------------------------------------------------
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# =====================================================================
# Arrivals
# =====================================================================
# Late arrival at the slow corner, read without derates, as the
# insertion budgets are written.
source [file join [file dirname [info script]] clock_arrival.tcl]

unset_timing_derate

# Taps and the slices' mean register arrival
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend taps [arrival [get_pins [$inst getName]/clk] clk]
  }
}
set target [expr {[mean $taps] + $::env(SLICE_CLOCK_LATENCY)}]
utl::info FLW 961 [format "Taps %.1f to %.1f ps, slice registers at %.1f ps" \
  [tcl::mathfunc::min {*}$taps] [tcl::mathfunc::max {*}$taps] $target]

# Register clock pins by branch
set branches [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [$block findInst [get_full_name [$pin instance]]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  dict lappend branches [branch_root $net] $pin
}

# =====================================================================
# Delay lines
# =====================================================================
# Each branch of the top's registers gets a line of buffers until its
# mean arrival is within half a stage of the slices' registers: an
# ungated branch between its leaf buffer and its tree, a gated one in
# front of its clock gate. A sample of each branch is read, since the
# line moves every register of the branch alike.
#
# The axil_clk branch comes last and is set 20 ps after the mean of
# the top's clk registers, within the 30 ps that the plan allows. Its
# delay is mostly in the line's cells and that of the clk branches in
# wire, and the cells gain more at the fast corner: balanced at the
# slow corner, the register file came 88 ps before the level store at
# the fast one, which cost hold buffers on the paths between them.
set axil_offset 20.0
set line_cell BUFx2_ASAP7_75t_L
set head_cell BUFx8_ASAP7_75t_L
set sample_size 64
#
# A clock gate on axil_clk hangs on the axil_clk gate net beside the
# root and is lined to the same goal as the root's own registers.
set clk_roots {}
set axil_roots {}
foreach root [lsort [dict keys $branches]] {
  if {$root eq ""} {
    utl::error FLW 962 "Registers outside every branch of the H-tree."
  }
  set gate [$block findInst $root]
  if {$root eq "htree_axil"} {
    set axil_roots [linsert $axil_roots 0 $root]
  } elseif {$gate ne "NULL" && [branch_root [[$gate findITerm CLK] getNet]] eq "htree_axil_gate"} {
    lappend axil_roots $root
  } else {
    lappend clk_roots $root
  }
}
foreach root [concat $clk_roots $axil_roots] {
  set pins [dict get $branches $root]
  set sample [lrange $pins 0 [expr {$sample_size - 1}]]
  set clock clk
  set goal $target
  if {$root in $axil_roots} {
    set clock axil_clk
    set clk_pins {}
    foreach other $clk_roots {
      lappend clk_pins {*}[lrange [dict get $branches $other] 0 7]
    }
    set goal [expr {[mean [lmap pin $clk_pins {arrival $pin clk}]] + $axil_offset}]
  }

  # Where the line goes in, and where it stands
  set gate [$block findInst $root]
  if {$gate ne "NULL"} {
    set anchor $gate
    set head [get_pins [string map {[ \\[ ] \\]} $root]/CLK]
  } else {
    set net [$block findNet $root]
    set driver [[$net getFirstOutput] getInst]
    unset_dont_touch [get_cells [$driver getName]]
    set anchor $driver
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set anchor [$iterm getInst]
        break
      }
    }
  }
  lassign [$anchor getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]

  set before [mean [lmap pin $sample {arrival $pin $clock}]]
  set now $before
  set stages 0
  set step 0.0
  while {$goal - $now > $step / 2.0 && $stages < 40} {
    incr stages
    # Names of the line's cells and nets keep to letters, digits and
    # underscores: an escaped bracket left in them broke the SPEF that
    # sign-off wrote.
    regsub -all {[^A-Za-z0-9_]+} $root _ stem
    set name ${stem}_line_$stages
    if {$gate ne "NULL"} {
      insert_buffer -buffer_cell $line_cell -load_pins $head -location $location \
        -buffer_name $name -net_name ${name}_net
    } else {
      # The first stage drives the branch's tree, as its leaf buffer did,
      # and the later ones only the next stage. A small first stage put
      # 100 ps into one step.
      set cell [expr {$stages == 1 ? $head_cell : $line_cell}]
      insert_buffer -net $root -buffer_cell $cell -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    estimate_parasitics -placement
    set later [mean [lmap pin $sample {arrival $pin $clock}]]
    set step [expr {$later - $now}]
    set now $later
  }
  if {$gate eq "NULL"} {
    set_dont_touch [get_cells [$driver getName]]
  }
  utl::info FLW 963 [format "%s: %d registers from %.1f to %.1f ps with %d stages" \
    $root [llength $pins] $before $now $stages]
}

# Supplies of the new buffers
global_connect
detailed_placement

# =====================================================================
# Repair
# =====================================================================
# The constraints are read again, since the port budgets count from the
# registers' mean arrival, which the lines have moved.
read_sdc $::env(ENGINE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# =====================================================================
# Port buffers
# =====================================================================
# The top's scan gates were wired to their ports after the placement
# had buffered the ports, so some ports first get their buffer here.
# Every port's buffer is then kept by dont_touch.
source [file join [file dirname [info script]] .. port_buffers.tcl]
add_port_buffers BUFx6f_ASAP7_75t_R {clk axil_clk} {^(BUF|HB)}
foreach cell [port_buffer_cells {clk axil_clk}] {
  set_dont_touch $cell
}

# Supplies and places of the port buffers
global_connect
detailed_placement
check_placement
estimate_parasitics -placement
