# ---------------------------------------------------------------------
# flat.tcl: flat engine design and its parasitic annotation
# ---------------------------------------------------------------------

# Both netlists, linked from the top, with each slice copy taking the
# slice's SPEF. A copy left as a black box would link without an
# error, so each must be a module of the slice netlist.
proc read_flat_engine {netlists top_spef slice_spef} {
  foreach netlist $netlists {
    read_verilog $netlist
  }
  link_design msm_engine

  set slices [get_cells -filter "ref_name == msm_slice"]
  if {![llength $slices]} {
    error "no instance of msm_slice in the top netlist"
  }
  foreach inst $slices {
    if {![get_property $inst is_hierarchical]} {
      error "[get_full_name $inst] is not linked to the slice netlist"
    }
  }

  read_spef $top_spef
  foreach inst $slices {
    read_spef -path [get_full_name $inst] $slice_spef
  }
}

# Unloaded drivers (unused inputs, open adder outputs) and tie cells
# carry no parasitics, so only drivers with a load count.
proc unannotated_loaded_drivers {report} {
  report_parasitic_annotation -report_unannotated > $report

  set missing {}
  set listing [open $report]
  foreach line [split [read $listing] "\n"] {
    if {![regexp {^ (\S+)\s*$} $line -> name]} {
      continue
    }
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
      if {![llength [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {![llength $net] || $net eq "NULL"} {
      continue
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {$loads} {
      lappend missing $name
    }
  }
  close $listing
  return $missing
}
