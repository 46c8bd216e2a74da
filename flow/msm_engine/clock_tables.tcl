# ---------------------------------------------------------------------
# clock_tables.tcl: clock arrivals by register group, one corner
# ---------------------------------------------------------------------
set out $::env(ARRIVAL_OUT)
file mkdir $out
file delete $out/arrivals.tsv

proc fail {message} {
  puts stderr "clock_tables: $message"
  exit 1
}

foreach file [concat $::env(ARRIVAL_LIBS) $::env(ARRIVAL_LEFS) $::env(ARRIVAL_DEF) \
                $::env(ARRIVAL_SPEF) $::env(ARRIVAL_SDC)] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}

# =====================================================================
# Design
# =====================================================================
# The kit's Liberty has timing groups from output ports
suppress_message STA 1212

foreach lib $::env(ARRIVAL_LIBS) {
  read_liberty $lib
}
foreach lef $::env(ARRIVAL_LEFS) {
  read_lef $lef
}
read_def $::env(ARRIVAL_DEF)
read_spef $::env(ARRIVAL_SPEF)

source [file join [file dirname [info script]] .. views flat.tcl]
set missing [unannotated_loaded_drivers $out/annotation.rpt]
if {[llength $missing]} {
  fail "[llength $missing] loaded drivers without parasitics, such as [lindex $missing 0]"
}

# Constraints
# The tree is not marked as built, so the port budgets stay at the clock
# edge. No budget moves a clock arrival, and the helper's own arrival
# search would only lengthen the session.
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
unset_timing_derate

# =====================================================================
# Arrivals
# =====================================================================
# Early and late arrival of the clock's rising edge at the pin
proc rising_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] \
                    %f:%f early late] != 2} {
    fail "no rising arrival of $clock at [get_full_name $pin]"
  }
  if {$early <= 0 || $late < $early} {
    fail "arrival $early:$late of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Register clock pins of the top by instance name; the slices are no
# registers of the top
set registers {}
foreach clock {clk axil_clk} {
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [$pin instance]
    if {[get_property $cell is_macro]} {
      continue
    }
    set name [get_full_name $cell]
    if {[dict exists $registers $name]} {
      fail "$name is clocked by both clocks"
    }
    dict set registers $name [list $clock $pin {*}[rising_arrival $pin $clock]]
  }
}

# =====================================================================
# Registers that the ports reach
# =====================================================================
# Forward from the inputs and backward from the outputs, through
# combinational cells up to the first register. The resets are left
# out, as each reaches every register of its own domain.
proc reached_from {ports} {
  set names {}
  foreach pin [get_fanout -from $ports -endpoints_only -flat] {
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::registers $cell]} {
      dict set names $cell 1
    }
  }
  dict keys $names
}

proc reaching {ports} {
  set names {}
  foreach pin [get_fanin -to $ports -startpoints_only -flat] {
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_full_name [$pin instance]]
    if {[dict exists $::registers $cell]} {
      dict set names $cell 1
    }
  }
  dict keys $names
}

set traces [dict create \
  s_axis_in    [reached_from [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]] \
  s_axis_out   [reaching [get_ports s_axis_tready]] \
  m_axis_in    [reached_from [get_ports m_axis_tready]] \
  m_axis_out   [reaching [get_ports {m_axis_tdata* m_axis_tvalid m_axis_tlast}]] \
  s_axil_in    [reached_from [get_ports {s_axil_awaddr* s_axil_awvalid s_axil_wdata*
                                         s_axil_wstrb* s_axil_wvalid s_axil_bready
                                         s_axil_araddr* s_axil_arvalid s_axil_rready}]] \
  s_axil_out   [reaching [get_ports {irq s_axil_awready s_axil_wready s_axil_bresp*
                                     s_axil_bvalid s_axil_arready s_axil_rdata*
                                     s_axil_rresp* s_axil_rvalid}]]]

proc without {names others} {
  set kept {}
  foreach name $names {
    if {$name ni $others} {
      lappend kept $name
    }
  }
  return $kept
}

proc union {args} {
  set names {}
  foreach list $args {
    foreach name $list {
      dict set names $name 1
    }
  }
  lsort [dict keys $names]
}

# Clock gate above a register, or "" for a branch without one
proc clock_gate {pin} {
  for {set depth 0} {$depth < 100} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {![llength $driver]} {
      return ""
    }
    set cell [$driver instance]
    if {[string match ICG* [get_property $cell ref_name]]} {
      return [get_full_name $cell]
    }
    set pin [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $pin] != 1} {
      fail "clock path through [get_full_name $cell] ([get_property $cell ref_name])"
    }
  }
  fail "clock path above [get_full_name $pin] longer than 100 cells"
}

# =====================================================================
# Groups
# =====================================================================
proc matching {clock args} {
  set names {}
  dict for {name record} $::registers {
    if {[lindex $record 0] ne $clock} {
      continue
    }
    foreach pattern $args {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  lsort $names
}

# Registers that the ports reach, all of them in the named units
proc reached_in {pattern keys} {
  set names [union {*}[dict values [dict filter $::traces key {*}$keys]]]
  set outside [lsearch -all -inline -not -glob $names $pattern]
  if {[llength $outside]} {
    fail "[join $keys {, }] reach [llength $outside] registers outside $pattern, such as [lindex $outside 0]"
  }
  return $names
}

set stream_reached [reached_in u_stream_* {s_axis_* m_axis_*}]
set regs_reached   [reached_in u_regs.* s_axil_*]

set groups [dict create \
  stream_in_ports  [matching clk u_stream_in.port_*] \
  stream_out_ports [matching clk u_stream_out.port_* u_stream_out.skid_* u_stream_out.unload_done*] \
  stream_reached   $stream_reached \
  regs_all         [matching axil_clk *] \
  regs_reached     $regs_reached \
  clk_all          [matching clk *] \
  skid_unreached   [without [matching clk u_stream_out.skid_*] $stream_reached]]

# Every axil_clk register is in u_regs and every u_regs register on axil_clk
if {[matching axil_clk *] ne [lsort [matching axil_clk u_regs.*]] ||
    [llength [matching clk u_regs.*]]} {
  fail "the axil_clk registers are not exactly those of u_regs"
}

set table [open $out/arrivals.tsv w]
puts $table "corner\t$::env(ARRIVAL_CORNER)"
dict for {group names} $groups {
  if {![llength $names]} {
    fail "group $group is empty"
  }
  foreach name $names {
    lassign [dict get $registers $name] clock pin early late
    puts $table [join [list sink $group $clock [get_full_name $pin] $early $late] \t]
  }
}

# Taps: the slices' clk pins
set taps [get_pins -quiet -of_objects [get_cells -filter "ref_name == msm_slice"] -filter "name == clk"]
if {[llength $taps] != 8} {
  fail "[llength $taps] slice clk pins, not 8"
}
foreach pin $taps {
  lassign [rising_arrival $pin clk] early late
  puts $table [join [list sink taps clk [get_full_name $pin] $early $late] \t]
}

# Port traces by unit, and the clock gates above the registers reached
dict for {trace names} $traces {
  if {![llength $names]} {
    fail "trace $trace reaches no register"
  }
  set units {}
  foreach name $names {
    dict incr units [lindex [split $name .] 0]
  }
  dict for {unit count} $units {
    puts $table [join [list trace $trace $unit $count] \t]
  }
}
foreach group {stream_reached regs_reached} {
  set gated {}
  foreach name [dict get $groups $group] {
    set gate [clock_gate [lindex [dict get $registers $name] 1]]
    if {$gate ne ""} {
      dict incr gated $gate
    }
  }
  puts $table [join [list gated $group [llength [dict keys $gated]] \
                       [tcl::mathop::+ 0 {*}[dict values $gated]]] \t]
}

# =====================================================================
# Whole engine
# =====================================================================
# The timer's clock latency report adds the clock-tree paths of the
# slices' Liberty views to their taps, so it covers every register of
# the engine. Early arrivals give the min column and late the max.
foreach clock {clk axil_clk} {
  with_output_to_variable text {
    report_clock_latency -clock $clock -include_internal_latency -digits 3
  }
  set rise [string range $text [string first "rise -> rise" $text] end]
  if {![regexp {\n\s*([\d.]+)\s+network latency (\S+)\n\s+([\d.]+) network latency (\S+)\n} \
          $rise -> earliest first latest last]} {
    fail "no rising latency of $clock in the latency report"
  }
  puts $table [join [list engine $clock $earliest $first $latest $last] \t]
}
puts $table complete
close $table
