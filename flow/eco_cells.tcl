# the worst slack of the paths through a pin at one corner
proc worst_through {pin delay corner} {
  set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    flow_fail "no $delay path through [get_full_name $pin] at $corner"
  }
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# a cell's outputs; paths through any of them count
proc cell_outputs {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# the signal nets of a cell, which lose their wires when it is swapped
proc cell_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
  return $nets
}

# A narrower cell keeps the origin and orientation, so it must lie inside the
# old cell's box and needs no legalisation. A mirrored cell can come out
# shifted, and is then put back and left alone.
proc swap_cell {inst master} {
  set old_master [[$inst getMaster] getName]
  set old_box [$inst getBBox]
  set old_box [list [$old_box xMin] [$old_box yMin] [$old_box xMax] [$old_box yMax]]
  replace_cell [$inst getName] $master
  set box [$inst getBBox]
  lassign $old_box llx lly urx ury
  if {[$box xMin] < $llx || [$box yMin] < $lly || [$box xMax] > $urx || [$box yMax] > $ury} {
    replace_cell [$inst getName] $old_master
    puts "timing ECO: [$inst getName] as $master would leave its old box, kept as $old_master"
    return 0
  }
  return 1
}

# The threshold flavours share one footprint and pin shapes, so a swap between
# them keeps every wire.
set flavours {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_SL}
proc faster_flavour {master} {
  foreach slower [lrange $::flavours 0 end-1] faster [lrange $::flavours 1 end] {
    if {[string match *$slower $master]} {
      return [string range $master 0 end-[string length $slower]]$faster
    }
  }
  return ""
}

proc slower_flavour {master} {
  foreach slower [lrange $::flavours 0 end-1] faster [lrange $::flavours 1 end] {
    if {[string match *$faster $master]} {
      return [string range $master 0 end-[string length $faster]]$slower
    }
  }
  return ""
}

proc flavour_only {old new} {
  foreach flavour $::flavours {
    regsub -- "$flavour\$" $old {} old
    regsub -- "$flavour\$" $new {} new
  }
  return [expr {$old eq $new}]
}

# swaps read back from a choice, on the routed database; returns the nets
# whose pins changed
proc apply_swaps {swaps} {
  set touched {}
  foreach swap $swaps {
    lassign $swap name old new
    set inst [$::block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $old} {
      flow_fail "swap $name: no cell $old of that name"
    }
    if {![swap_cell $inst $new]} {
      flow_fail "swap $name: $new does not fit in place"
    }
    if {[flavour_only $old $new]} {
      continue
    }
    foreach net [cell_nets $inst] {
      if {$net ni $touched} {
        lappend touched $net
      }
    }
  }
  return $touched
}

# Routes the given nets again, after global_route -start_incremental and the
# edits, and returns the router's markers, which must be none.
proc reroute {nets prefix} {
  set reports $::build_dir/reports
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/${prefix}_congestion.rpt
  set_thread_count $::ROUTE_THREADS
  detailed_route -output_drc $reports/${prefix}_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $reports/${prefix}_check.rpt
  set markers [regexp -all -line {^\s*violation type} [read [open $reports/${prefix}_check.rpt]]]
  if {$markers} {
    flow_fail "the router left $markers markers, see $reports/${prefix}_check.rpt"
  }
  check_placement -verbose
  connect_supplies
  check_supplies
  return $markers
}
