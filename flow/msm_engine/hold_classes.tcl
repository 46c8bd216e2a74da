# ---------------------------------------------------------------------
# hold_classes.tcl: hold buffers of the routed top by path
# ---------------------------------------------------------------------
set out $::env(HOLD_OUT)
file mkdir $out

foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  utl::error FLW 990 "hold_classes: $::env(HOLD_DB) holds no placed design."
}

# =====================================================================
# Cells
# =====================================================================
# Hold buffers are told by name, as the share check counts them.
proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_count 0
set cell_area 0.0
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + [area_of $master]}]
  if {[regexp {^hold\d+$} [$inst getName]]} {
    lappend hold_buffers $inst
  }
}
if {[llength $hold_buffers] == 0} {
  utl::error FLW 991 "hold_classes: no hold buffer (hold<n>) among $cell_count cells."
}

# =====================================================================
# Timing
# =====================================================================
# The written constraints name the slow corner's library in each
# set_driving_cell, and a session of one corner may not hold it, so the
# cell is looked up in the libraries loaded.
set channel [open $::env(HOLD_SDC)]
set text [read $channel]
close $channel
regsub -all -line {^(set_driving_cell) -library \S+} $text {\1} text
set channel [open $out/timing.sdc w]
puts $channel $text
close $channel
read_sdc $out/timing.sdc
set_propagated_clock [all_clocks]

# Routed layouts are timed on the flow's extraction, earlier stages on
# the estimates that their repair saw.
source $::env(PLATFORM_DIR)/setRC.tcl
set parasitics [expr {[info exists ::env(HOLD_PARASITICS)] ? $::env(HOLD_PARASITICS) : "extracted"}]
switch $parasitics {
  extracted {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    write_spef $out/msm_engine.spef
    read_spef $out/msm_engine.spef
  }
  global_routing {
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    utl::error FLW 993 "hold_classes: unknown parasitics $parasitics."
  }
}

# =====================================================================
# Cell kinds
# =====================================================================
proc is_buffer {inst} {
  regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]
}

proc is_register {inst} {
  global sequential
  set name [[$inst getMaster] getName]
  if {![info exists sequential($name)]} {
    set cell [get_lib_cells -quiet */$name]
    set sequential($name) [expr {[llength $cell] > 0 && [get_property [lindex $cell 0] is_sequential]}]
  }
  return $sequential($name)
}

proc clock_pin {inst} {
  foreach name {CLK clk} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

# =====================================================================
# Structure
# =====================================================================
# Clock of a register or slice: the port reached backwards from its
# clock pin through buffers and clock gates
proc clock_domain {inst} {
  global domains
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  set net [$iterm getNet]
  set first [$net getName]
  if {[info exists domains($first)]} {
    return $domains($first)
  }
  set domain ""
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set domain [$bterm getName]
      }
    }
    if {$domain ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    if {[regexp {^ICG} [[$cell getMaster] getName]]} {
      set input [$cell findITerm CLK]
    } elseif {[is_buffer $cell]} {
      set input [$cell findITerm A]
    } else {
      break
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  set domains($first) $domain
  return $domain
}

# A pin as {kind name role domain}, kind one of port, register, slice
# or logic
proc pin_record {kind inst pin} {
  switch $kind {
    port {
      return [list port $pin $pin ""]
    }
    register - slice {
      return [list $kind "[$inst getName]/$pin" $pin [clock_domain $inst]]
    }
    default {
      return [list logic "[$inst getName]/$pin" $pin ""]
    }
  }
}

proc iterm_kind {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return slice
  }
  if {[is_register $inst]} {
    return register
  }
  return logic
}

# Source of a net, backwards through buffers
proc source_of {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [pin_record port NULL [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return [pin_record [iterm_kind $driver] $inst [[$driver getMTerm] getName]]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

# Loads of a net, forwards through buffers
proc loads_of {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend loads [pin_record port NULL [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [$inst findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend loads {*}[loads_of [$output getNet]]
      }
      continue
    }
    lappend loads [pin_record [iterm_kind $iterm] $inst [[$iterm getMTerm] getName]]
  }
  return $loads
}

# =====================================================================
# Classes
# =====================================================================
# Scan ends: ports and slice pins named scan_*, and SI or SE of a
# register or clock gate as a load
proc scan_end {record side} {
  lassign $record kind name role
  if {$kind eq "port" || $kind eq "slice"} {
    return [regexp {^scan_} $role]
  }
  if {$kind eq "register" && $side eq "load"} {
    return [expr {$role in {SI SE}}]
  }
  return 0
}

# Class of one path from a source to a load, or "" where either end
# lies behind logic
proc pair_class {source load} {
  if {[scan_end $source source] || [scan_end $load load]} {
    return scan
  }
  set from [lindex $source 0]
  set to [lindex $load 0]
  if {$from eq "logic" || $to eq "logic"} {
    return ""
  }
  switch "$from-$to" {
    port-register {
      return input_to_register
    }
    register-port {
      return register_to_output
    }
    register-slice {
      return spine_to_slice
    }
    slice-register {
      return slice_to_top
    }
    register-register {
      set launch [lindex $source 3]
      set capture [lindex $load 3]
      if {$launch eq "" || $capture eq ""} {
        return ""
      }
      if {$launch ne $capture} {
        return axil_clk_to_clk
      }
      if {$launch eq "clk"} {
        return clk_to_clk
      }
      return other
    }
  }
  return other
}

# A timing pin of the timer as a record of the same form
proc timer_record {pin} {
  set name [get_full_name $pin]
  set bterm [$::block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [pin_record port NULL $name]
  }
  set inst [$::block findInst [get_full_name [$pin instance]]]
  set role [lindex [split $name /] end]
  set iterm [$inst findITerm $role]
  if {$iterm eq "NULL"} {
    return [pin_record logic $inst $role]
  }
  return [pin_record [iterm_kind $iterm] $inst $role]
}

# =====================================================================
# Paths at this corner
# =====================================================================
# Rising arrival of a clock at a pin, early or late, or "" where it
# does not reach the pin
proc clock_time {pin clock which} {
  global clock_times
  set key "$pin $clock"
  if {![info exists clock_times($key)]} {
    set clock_times($key) {}
    if {$pin ne "" && $clock ne ""} {
      set pattern [string map {[ \\[ ] \\]} $pin]
      with_output_to_variable text {report_arrival -digits 3 [get_pins $pattern]}
      if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        set clock_times($key) [list $early $late]
      }
    }
  }
  set times $clock_times($key)
  if {$times eq {}} {
    return ""
  }
  return [lindex $times [expr {$which eq "early" ? 0 : 1}]]
}

proc clock_pin_name {record} {
  lassign $record kind name
  if {$kind ne "register" && $kind ne "slice"} {
    return ""
  }
  set inst [$::block findInst [join [lrange [split $name /] 0 end-1] /]]
  set iterm [clock_pin $inst]
  if {$iterm eq "NULL"} {
    return ""
  }
  return "[$inst getName]/[[$iterm getMTerm] getName]"
}

proc format_time {value} {
  if {$value eq ""} {
    return -
  }
  format %.2f $value
}

# =====================================================================
# Each hold buffer
# =====================================================================
source [file join [file dirname [info script]] clock_arrival.tcl]

# Clock branch of a register or slice pin: its clock gate, or the
# hand-built net above its tree
proc branch_of {record} {
  set pin [clock_pin_name $record]
  if {$pin eq ""} {
    return -
  }
  set inst [$::block findInst [join [lrange [split $pin /] 0 end-1] /]]
  set net [[clock_pin $inst] getNet]
  if {$net eq "NULL"} {
    return -
  }
  set root [branch_root $net]
  expr {$root eq "" ? "-" : $root}
}

# First hold buffer of the run of hold buffers that ends in this one
proc chain_head {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^hold\d+$} [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  $inst getName
}

set hold_names {}
foreach inst $hold_buffers {
  dict set hold_names [$inst getName] 1
}

set rows {}
set unclassified 0
foreach inst $hold_buffers {
  set name [$inst getName]
  set master [$inst getMaster]
  set source [source_of [[$inst findITerm A] getNet]]
  set output [$inst findITerm Y]
  set loads {}
  if {$output ne "NULL" && [$output getNet] ne "NULL"} {
    set loads [loads_of [$output getNet]]
  }
  lassign [$inst getLocation] x y
  set row [dict create buffer $name master [$master getName] \
    area [format %.4f [area_of $master]] \
    x [format %.2f [ord::dbu_to_microns $x]] y [format %.2f [ord::dbu_to_microns $y]] \
    chain [chain_head $inst] \
    source_kind [expr {$source eq {} ? "-" : [lindex $source 0]}] \
    source [expr {$source eq {} ? "-" : [lindex $source 1]}] \
    loads [llength $loads] \
    load_names [expr {$loads eq {} ? "-" : [join [lrange [lmap load $loads {lindex $load 1}] 0 2] ,]}]]

  # Worst path through the buffer at this corner, over every path group
  set path ""
  foreach end [find_timing_paths -path_delay min -through [get_pins $name/A]] {
    if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
      set path $end
    }
  }
  foreach column {path_start path_end launch_clock capture_clock launch_branch capture_branch
                  slack own_delay hold_delay launch capture start_arrival end_arrival required} {
    dict set row $column -
  }
  dict set row hold_on_path 0
  set path_source {}
  set path_load {}
  if {$path ne ""} {
    set path_source [timer_record [get_property $path startpoint]]
    set path_load [timer_record [get_property $path endpoint]]
    set launch_clock ""
    set capture_clock ""
    catch {set launch_clock [get_name [get_property $path startpoint_clock]]}
    catch {set capture_clock [get_name [get_property $path endpoint_clock]]}
    set points [get_property $path points]
    set start_time [get_property [lindex $points 0] arrival]

    # Cell delays of this and every hold buffer on the path
    set hold_delay 0.0
    set previous ""
    foreach point $points {
      set pin [get_full_name [get_property $point pin]]
      set time [get_property $point arrival]
      lassign [split $pin /] cell port
      if {$port eq "Y" && [dict exists $hold_names $cell] && $previous ne ""} {
        set hold_delay [expr {$hold_delay + $time - $previous}]
        dict incr row hold_on_path
        if {$cell eq $name} {
          dict set row own_delay [format_time [expr {$time - $previous}]]
        }
      }
      set previous $time
    }

    # Launch at the start register's clock pin, or at the port
    set launch [clock_time [clock_pin_name $path_source] $launch_clock early]
    if {[lindex $path_source 0] eq "port"} {
      set launch $start_time
    }
    set capture_pin ""
    catch {set capture_pin [get_full_name [get_property $path endpoint_clock_pin]]}

    dict set row path_start [lindex $path_source 1]
    dict set row path_end [lindex $path_load 1]
    dict set row launch_clock [expr {$launch_clock eq "" ? "-" : $launch_clock}]
    dict set row capture_clock [expr {$capture_clock eq "" ? "-" : $capture_clock}]
    dict set row launch_branch [branch_of $path_source]
    dict set row capture_branch [branch_of $path_load]
    dict set row slack [format_time [get_property $path slack]]
    dict set row hold_delay [format_time $hold_delay]
    dict set row launch [format_time $launch]
    dict set row capture [format_time [clock_time $capture_pin $capture_clock late]]
    dict set row start_arrival [format_time $start_time]
    dict set row end_arrival [format_time $previous]
    dict set row required [format_time [get_property $path required]]
  }

  # Class by structure where every load gives one, else by the path
  set classes {}
  if {$source ne {}} {
    foreach load $loads {
      set class [pair_class $source $load]
      if {$class eq ""} {
        set classes {}
        break
      }
      if {$class ni $classes} {
        lappend classes $class
      }
    }
  }
  if {[llength $classes] == 1} {
    set class [lindex $classes 0]
    set method structure
  } elseif {$path ne "" && [set class [pair_class $path_source $path_load]] ne ""} {
    set method [expr {[llength $classes] > 1 ? "mixed" : "path"}]
  } else {
    set class unclassified
    set method none
    incr unclassified
  }
  dict set row class $class
  dict set row method $method
  lappend rows $row
}

# =====================================================================
# Table
# =====================================================================
set columns {buffer master area x y chain class method source_kind source loads load_names
             path_start path_end launch_clock capture_clock launch_branch capture_branch
             slack own_delay hold_delay hold_on_path launch capture start_arrival
             end_arrival required}
set table [open $out/hold_buffers.tsv w]
puts $table "# corner $::env(HOLD_CORNER)"
puts $table "# parasitics $parasitics"
puts $table "# cells $cell_count"
puts $table [format "# cell_area %.4f" $cell_area]
puts $table [join $columns \t]
foreach row $rows {
  puts $table [join [lmap column $columns {dict get $row $column}] \t]
}
close $table

# =====================================================================
# Sample paths
# =====================================================================
# For each class the paths with the most, the median and the least
# hold delay, in full with both clock paths
set paths $out/hold_paths.rpt
file delete $paths
set by_class [dict create]
foreach row $rows {
  if {[dict get $row hold_delay] ne "-"} {
    dict lappend by_class [dict get $row class] \
      [list [dict get $row buffer] [dict get $row hold_delay] [dict get $row path_end]]
  }
}
dict for {class entries} $by_class {
  set seen {}
  set unique {}
  foreach entry [lsort -real -decreasing -index 1 $entries] {
    if {[lindex $entry 2] ni $seen} {
      lappend seen [lindex $entry 2]
      lappend unique $entry
    }
  }
  set last [expr {[llength $unique] - 1}]
  foreach at [lsort -integer -unique [list 0 [expr {$last / 2}] $last]] {
    lassign [lindex $unique $at] name delay
    set channel [open $paths a]
    puts $channel "\n=== $class: through $name, hold delay $delay ps\n"
    close $channel
    report_checks -path_delay min -through [get_pins $name/A] -format full_clock_expanded \
      -fields {slew cap} -digits 2 >> $paths
  }
}

set hold_area [tcl::mathop::+ 0.0 {*}[lmap row $rows {dict get $row area}]]
utl::info FLW 992 [format "%d hold buffers, %d unclassified, %.1f of %.1f um2 of cells" \
  [llength $hold_buffers] $unclassified $hold_area $cell_area]
