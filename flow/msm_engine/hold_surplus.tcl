# ---------------------------------------------------------------------
# hold_surplus.tcl: hold buffers that the routed clocks do not need
# ---------------------------------------------------------------------
# The tree stage pads hold on placement estimates and on clock lines
# that the routed trim moves later, so many of its buffers sit on paths
# that now meet hold with tens of ps to spare. Each chain of hold
# buffers keeps only the delay that its least hold slack at either
# corner, less hold_keep, cannot give up. The rest are taken out and
# their nets routed again. The routed repair that follows mends any
# path that this estimate left short.
set hold_keep 15.0
set block [ord::get_db_block]

# =====================================================================
# Hold buffers and their chains
# =====================================================================
set hold_insts {}
foreach inst [$block getInsts] {
  if {[regexp {^hold\d+$} [$inst getName]] && ![$inst isDoNotTouch]} {
    lappend hold_insts $inst
  }
}

# First hold buffer of a series, walked back from a buffer's input
proc hold_chain_head {inst} {
  for {set depth 0} {$depth < 200} {incr depth} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^hold\d+$} [[$driver getInst] getName]]} {
      break
    }
    set inst [$driver getInst]
  }
  $inst getName
}

# =====================================================================
# Slack and own delay at each corner
# =====================================================================
# The worst hold path through a buffer's input gives both.
set corners {slow fast}
set chains [dict create]
foreach inst $hold_insts {
  set name [$inst getName]
  set row [dict create name $name area [expr {[[$inst getMaster] getWidth] \
                                            * [[$inst getMaster] getHeight]}]]
  set known 1
  foreach corner $corners {
    set path ""
    foreach end [find_timing_paths -path_delay min -corner $corner \
                   -through [get_pins $name/A]] {
      if {$path eq "" || [get_property $end slack] < [get_property $path slack]} {
        set path $end
      }
    }
    if {$path eq ""} {
      set known 0
      break
    }
    set delay ""
    set previous ""
    foreach point [get_property $path points] {
      set time [get_property $point arrival]
      if {[get_full_name [get_property $point pin]] eq "$name/Y" && $previous ne ""} {
        set delay [expr {$time - $previous}]
      }
      set previous $time
    }
    if {$delay eq ""} {
      set known 0
      break
    }
    dict set row slack_$corner [get_property $path slack]
    dict set row delay_$corner $delay
    dict set row end_$corner [get_full_name [get_property $path endpoint]]
  }
  if {$known} {
    dict lappend chains [hold_chain_head $inst] $row
  }
}

# =====================================================================
# Choice
# =====================================================================
# Within a chain the buffers that free most area for their delay go
# first, while the sum of their delays fits the chain's budget at both
# corners. A chain that forks takes its least slack for every branch.
# Chains in series share one path, so the delay taken from a path's
# endpoint is charged to every later chain that ends there.
set surplus {}
set taken [dict create]
dict for {head rows} $chains {
  set budget [dict create]
  set ends [dict create]
  foreach corner $corners {
    set least ""
    foreach row $rows {
      set slack [dict get $row slack_$corner]
      if {$least eq "" || $slack < $least} {
        set least $slack
        dict set ends $corner [dict get $row end_$corner]
      }
    }
    set key "$corner [dict get $ends $corner]"
    set spent [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0.0}]
    dict set budget $corner [expr {$least - $hold_keep - $spent}]
  }
  if {[tcl::mathfunc::min {*}[dict values $budget]] <= 0} {
    continue
  }
  set ranked [lsort -real -decreasing -index 1 [lmap row $rows {
    list $row [expr {[dict get $row area] / max([dict get $row delay_fast], 0.1)}]
  }]]
  set used [dict create slow 0.0 fast 0.0]
  foreach item $ranked {
    set row [lindex $item 0]
    set fits 1
    foreach corner $corners {
      if {[dict get $used $corner] + [dict get $row delay_$corner] > [dict get $budget $corner]} {
        set fits 0
      }
    }
    if {$fits} {
      foreach corner $corners {
        dict set used $corner [expr {[dict get $used $corner] + [dict get $row delay_$corner]}]
      }
      lappend surplus [dict get $row name]
    }
  }
  foreach corner $corners {
    set key "$corner [dict get $ends $corner]"
    set spent [expr {[dict exists $taken $key] ? [dict get $taken $key] : 0.0}]
    dict set taken $key [expr {$spent + [dict get $used $corner]}]
  }
}
utl::info FLW 981 [format "Hold buffers: %d of %d in %d chains are surplus, keeping %.0f ps." \
  [llength $surplus] [llength $hold_insts] [dict size $chains] $hold_keep]

# =====================================================================
# Removal and routing
# =====================================================================
# The nets on both sides of each buffer are noted first, since the
# removal keeps one of them. The survivors lose their wires and are
# routed again. remove_buffers without a name strips every buffer, the
# clock tree too, so it runs only with a list.
if {[llength $surplus]} {
  set touched {}
  foreach name $surplus {
    set inst [$block findInst $name]
    foreach pin {A Y} {
      lappend touched [[[$inst findITerm $pin] getNet] getName]
    }
  }

  global_route -start_incremental
  remove_buffers {*}$surplus
  foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_route_hold_surplus_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0]
  detailed_route {*}$route_args
  if {[repair_antennas]} {
    detailed_route {*}$route_args
  }
  set left 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      incr left
    }
  }
  utl::info FLW 982 "Hold buffers: $left left after the removal, nets routed again."
}
