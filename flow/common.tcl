set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/$level/settings.tcl
file mkdir $build_dir/reports

set_thread_count $::env(THREADS)

proc flow_fail {message} {
  puts stderr "FLOW ERROR: $message"
  exit 1
}

proc site_size {} {
  foreach library [[ord::get_db] getLibs] {
    set site [$library findSite $::PLACE_SITE]
    if {$site ne "NULL"} {
      return [list [um [$site getWidth]] [um [$site getHeight]]]
    }
  }
  flow_fail "no site $::PLACE_SITE"
}

proc um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(EXTRA_LIBS)] {
    read_liberty $lib
  }
}

# Every query of the constraints must match, because a mistyped name would
# silently drop a budget or an exception. The wrappers note each pattern that
# finds nothing while the file is read.
proc read_checked_sdc {file} {
  set ::sdc_unmatched {}
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command ::sdc_plain_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set options {}
      set patterns {}
      set quiet 0
      set of_objects 0
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        switch -glob -- $word {
          -quiet { set quiet 1 }
          -of_objects { set of_objects 1; lappend options $word [lindex $args [incr i]] }
          -filter - -hsc { lappend options $word [lindex $args [incr i]] }
          -* { lappend options $word }
          default { lappend patterns {*}$word }
        }
      }
      if {!$quiet && !$of_objects} {
        foreach pattern $patterns {
          if {[llength [::sdc_plain_COMMAND -quiet {*}$options $pattern]] == 0} {
            lappend ::sdc_unmatched "COMMAND $pattern"
          }
        }
      }
      return [::sdc_plain_COMMAND {*}$args]
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$command {}
    rename ::sdc_plain_$command ::$command
  }
  if {$status} {
    flow_fail "constraints $file: $message"
  }
  if {[llength $::sdc_unmatched]} {
    flow_fail "constraints match nothing: [join $::sdc_unmatched {, }]"
  }
}

# Inputs bounded only by set_max_delay, such as asynchronous resets, have no
# input delay by design, so that check is left out.
proc check_constraints {report} {
  set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
  if {![check_setup -verbose {*}$checks > $::build_dir/reports/$report]} {
    flow_fail "timing setup has gaps, see reports/$report"
  }
}

proc load_design {} {
  read_views
  read_verilog $::env(NETLIST)
  link_design $::env(TOP)
  read_checked_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc load_stage {name} {
  read_views
  read_db $::build_dir/$name.odb
  read_checked_sdc $::env(SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

proc set_layout_rules {} {
  set_dont_use $::env(DONT_USE_CELLS)
  set_routing_layers -signal $::MIN_ROUTING_LAYER-$::MAX_ROUTING_LAYER \
    -clock $::MIN_CLOCK_ROUTING_LAYER-$::MAX_ROUTING_LAYER
}

# cell area over the area of the rows, taps included
proc row_utilization {} {
  set block [ord::get_db_block]
  set row_area 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + [um [$box dx]] * [um [$box dy]]}]
  }
  return [expr {[std_cell_area] / $row_area}]
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc std_cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
  }
  return $area
}

proc macro_insts {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# names from a flat netlist carry escaped separators and brackets
proc plain_name {object} {
  return [string map {\\/ / \\[ [ \\] ]} [$object getName]]
}

proc find_macro {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    flow_fail "macro query $pattern found [llength $found] instances"
  }
  return [lindex $found 0]
}

# macros must lie in the core, on the manufacturing grid, and clear of each other
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [expr {max(1, [[ord::get_db_tech] getManufacturingGrid])}]
  set boxes {}
  foreach inst [macro_insts] {
    set name [$inst getName]
    if {![$inst isPlaced]} {
      flow_fail "macro $name is not placed"
    }
    set box [$inst getBBox]
    set llx [$box xMin]
    set lly [$box yMin]
    set urx [$box xMax]
    set ury [$box yMax]
    if {$llx < [$core xMin] || $lly < [$core yMin] || $urx > [$core xMax] || $ury > [$core yMax]} {
      flow_fail "macro $name lies outside the core"
    }
    if {$llx % $grid || $lly % $grid} {
      flow_fail "macro $name is off the manufacturing grid"
    }
    foreach other $boxes {
      lassign $other other_name ollx olly ourx oury
      if {$llx < $ourx && $ollx < $urx && $lly < $oury && $olly < $ury} {
        flow_fail "macros $name and $other_name overlap"
      }
    }
    lappend boxes [list $name $llx $lly $urx $ury]
  }
  return [llength $boxes]
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# the clock port behind a register, through clock gates and repeaters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 20} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set gate [$driver getInst]
    set input [expr {[string match ICG* [[$gate getMaster] getName]] ? "CLK" : "A"}]
    set iterm [$gate findITerm $input]
    if {$iterm eq "NULL"} {
      break
    }
    set net [$iterm getNet]
  }
  flow_fail "no clock port found behind [plain_name $inst]"
}

proc check_supplies {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
        if {$open < 20} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
        incr open
      }
    }
  }
  if {$open} {
    flow_fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} message]} {
      flow_fail "supply net $net: $message"
    }
  }
}
