source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

# Hold repair of the routed top, after the timing ECO. Each pass extracts the
# routed database as the sign-off does, chooses on those parasitics and applies
# the choice to the routed database as it was read. A last extraction times the
# result for the stage's report.
set step $::env(HOLD_STEP)
if {$step ni {extract choose recover apply report}} {
  flow_fail "HOLD_STEP is $step, not extract, choose, recover, apply or report"
}
set reports $build_dir/reports
set swap_file $reports/hold_eco_swaps.txt
set cell_file $reports/hold_eco_cells.txt
set applied_file $reports/hold_eco_applied.txt
set spef_file $build_dir/10_eco_signoff.spef

# The routed top goes out as DEF, which the open extractor reads as the
# sign-off does (flow/extract.tcl).
set def_file $build_dir/10_eco.def
if {$step eq "extract"} {
  read_db $build_dir/10_eco.odb
  write_def $def_file
  exit
}

# The sign-off's parasitics serve both corners, and the budgets' reference
# registers are picked on them as well.
rename make_parasitics flow_make_parasitics
proc make_parasitics {kind} {
  if {$kind ne "signoff"} {
    return [flow_make_parasitics $kind]
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef_file
  }
}

proc read_signoff_parasitics {} {
  if {![file exists $::spef_file]} {
    flow_fail "no parasitics $::spef_file"
  }
  read_budgets signoff
}

load_corners 10_eco
set_layout_rules
set block [ord::get_db_block]
unset_dont_use $HOLD_CELLS

# A hold cell must leave the flow's setup margin. The window of the weight
# inputs is about 55 ps at the flow, and a cell costs there about twice at the
# slow corner what it gives at the fast one, so the buffers come first,
# fastest first.
set setup_floor $SETUP_MARGIN
set pad_cells [concat BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R $HOLD_CELLS]
set narrower_buffers {BUFx4 BUFx3 BUFx2}

proc worst_hold {pin} {
  return [expr {min([worst_at $pin min fast], [worst_at $pin min slow])}]
}

proc worst_at {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    flow_fail "no $delay path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

# an end is a register's pin or an output port, which is padded inside the core
proc end_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  return [get_pins $name]
}

proc end_net {name} {
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no pin or port $name"
  }
  return [$bterm getNet]
}

proc pin_location {name} {
  set iterm [$::block findITerm $name]
  if {$iterm ne "NULL"} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [um $x] [um $y]]
  }
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "no pin or port $name"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$::block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
  return [list [um $x] [um $y]]
}

proc insert_hold_cell {pin_name master} {
  set cell [insert_buffer -buffer_cell $master -load_pins [list [end_object $pin_name]] \
    -location [pin_location $pin_name] -buffer_name hold_eco -net_name hold_eco]
  if {[catch {get_name $cell} name]} {
    set name [$cell getName]
  }
  return $name
}

if {$step eq "choose"} {
  read_signoff_parasitics

  # The ends to pad, each to the hold margin at both corners. On the routed
  # layout of release 1.1 a pair input's hold was 13 ps worse at the slow
  # corner than at the fast one, where the tree's offset between its
  # registers grows with the corner faster than the path does.
  set ends {}
  foreach corner {fast slow} {
    foreach path [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -slack_max $HOLD_MARGIN] {
      set endpoint [get_property $path endpoint]
      set name [get_full_name $endpoint]
      if {[get_property $path slack] < $HOLD_MARGIN && $name ni $ends} {
        lappend ends $name
      }
    }
  }
  set ends [lmap name $ends {list $name $HOLD_MARGIN}]

  # First the path's own cells step to a slower threshold flavour or a
  # narrower buffer, which costs no wires and comes in steps of a few ps. An
  # end still short then gets the smallest hold cell that reaches the target,
  # else the largest that keeps setup, else none.
  set swaps {}
  set chosen {}
  set lines {}
  foreach end $ends {
    lassign $end pin_name target
    set pin [end_object $pin_name]
    set hold_before [worst_hold $pin]
    set setup_before [worst_at $pin max slow]
    set hold $hold_before
    set setup $setup_before
    set steps 0

    set path [lindex [find_timing_paths -to $pin -path_delay min -group_path_count 1] 0]
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {$hold >= $target} {
        break
      }
      if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$point_pin instance]]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock]} {
        continue
      }
      set clock_pins 0
      foreach cell_pin [get_pins -of_objects [$point_pin instance]] {
        incr clock_pins [llength [get_property $cell_pin clocks]]
      }
      if {$clock_pins} {
        continue
      }
      set name [$inst getName]
      while {$hold < $target} {
        set master [[$inst getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> kind suffix
        set slower {}
        set index [lsearch -exact $narrower_buffers $kind]
        if {$index >= 0 && $index < [llength $narrower_buffers] - 1} {
          set slower [lindex $narrower_buffers $index+1]$suffix
        } else {
          set slower [slower_flavour $master]
        }
        if {$slower eq "" || [[ord::get_db] findMaster $slower] eq "NULL" || ![swap_cell $inst $slower]} {
          break
        }
        set hold_after [worst_hold $pin]
        set setup_through [worst_through [cell_outputs $name] max slow]
        puts [format "hold ECO: %s %s -> %s for %s, hold %.1f setup %.1f" $name $master $slower $pin_name \
          $hold_after $setup_through]
        if {$hold_after <= $hold || $setup_through < $setup_floor} {
          # back to the old cell, which a box check would refuse after a narrower one
          replace_cell $name $master
          break
        }
        lappend swaps [list $name $master $slower]
        set hold $hold_after
        set setup [worst_at $pin max slow]
        incr steps
      }
    }

    set kept {}
    set cell {}
    if {$hold < $target} {
      foreach master $pad_cells {
        if {$cell eq ""} {
          set cell [insert_hold_cell $pin_name $master]
        } else {
          replace_cell $cell $master
        }
        set hold_padded [worst_hold $pin]
        set setup_padded [worst_at $pin max slow]
        puts [format "hold ECO: %s before %s, hold %.1f setup %.1f" $master $pin_name $hold_padded $setup_padded]
        if {$setup_padded < $setup_floor} {
          break
        }
        set kept [list $master $hold_padded $setup_padded]
        if {$hold_padded >= $target} {
          break
        }
      }
      if {[llength $kept]} {
        lassign $kept master hold setup
        replace_cell $cell $master
        lappend chosen [list $pin_name $master]
      } elseif {$cell ne ""} {
        remove_buffers [list $cell]
      }
    }
    set added [expr {[llength $kept] ? [lindex $kept 0] : "none"}]
    lappend lines [format "%-48s %8.1f %8.1f %8.1f %5d %-22s %8.1f %8.1f" $pin_name $target $hold_before \
      $setup_before $steps $added $hold $setup]
  }

  set out [open $swap_file w]
  foreach swap $swaps {
    puts $out [join $swap " "]
  }
  close $out
  set out [open $cell_file w]
  foreach cell $chosen {
    puts $out [join $cell " "]
  }
  close $out
  set report [open $reports/hold_eco_choice.txt w]
  puts $report [format "hold margin %.1f ps, setup floor %.1f ps, %d ends below, %d swaps, %d hold cells" \
    $HOLD_MARGIN $setup_floor [llength $ends] [llength $swaps] [llength $chosen]]
  puts $report [format "%-48s %8s %8s %8s %5s %-22s %8s %8s" endpoint target hold setup steps cell hold_new setup_new]
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "after hold_wns_ps_fast %.1f" [worst_slack -corner fast -min]]
  puts $report [format "after hold_wns_ps_slow %.1f" [worst_slack -corner slow -min]]
  puts $report [format "after setup_wns_ps_slow %.1f" [worst_slack -corner slow -max]]
  close $report
  puts [read [open $reports/hold_eco_choice.txt]]
  exit
}

# Setup recovery on the sign-off's parasitics. Repair before routing padded
# hold on estimated wires, and on the weight inputs, whose registers lie up
# to 200 um from their pins, the routed paths kept more hold than they need
# while setup came out 11 ps below the flow's own reading. Cells on paths
# short of the target step to a narrower delay cell or buffer, or to a
# faster flavour, as long as every path through them keeps the hold margin
# at both corners. The target is the setup of release 1.0.1, rounded up.
if {$step eq "recover"} {
  read_signoff_parasitics
  set target 30.0
  set ladders {{HB4xp67 HB3xp67 HB2xp67 HB1xp67} {BUFx4 BUFx3 BUFx2}}
  set swaps {}
  set lines {}
  set tried {}
  foreach end_path [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max $target] {
    set endpoint [get_property $end_path endpoint]
    set setup_before [get_property $end_path slack]
    set setup $setup_before
    set steps 0
    foreach point [get_property $end_path points] {
      set point_pin [get_property $point pin]
      if {$setup >= $target} {
        break
      }
      if {[$point_pin is_top_level_port] || [get_property $point_pin direction] ne "output"} {
        continue
      }
      set inst [sta::sta_to_db_inst [$point_pin instance]]
      if {[$inst getMaster] eq "NULL" || [[$inst getMaster] isBlock] || $inst in $tried} {
        continue
      }
      set clock_pins 0
      foreach cell_pin [get_pins -of_objects [$point_pin instance]] {
        incr clock_pins [llength [get_property $cell_pin clocks]]
      }
      if {$clock_pins || [$inst isDoNotTouch]} {
        continue
      }
      lappend tried $inst
      set name [$inst getName]
      while {$setup < $target} {
        set master [[$inst getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> kind suffix
        set faster {}
        foreach ladder $ladders {
          set index [lsearch -exact $ladder $kind]
          if {$index >= 0 && $index < [llength $ladder] - 1} {
            set faster [lindex $ladder $index+1]$suffix
          }
        }
        if {$faster eq ""} {
          set faster [faster_flavour $master]
        }
        if {$faster eq "" || [[ord::get_db] findMaster $faster] eq "NULL" || ![swap_cell $inst $faster]} {
          break
        }
        set setup_after [worst_at $endpoint max slow]
        set outputs [cell_outputs $name]
        set hold_through [expr {min([worst_through $outputs min fast], [worst_through $outputs min slow])}]
        puts [format "setup recovery: %s %s -> %s for %s, setup %.1f hold %.1f" $name $master $faster \
          [get_full_name $endpoint] $setup_after $hold_through]
        if {$setup_after <= $setup || $hold_through < $HOLD_MARGIN} {
          replace_cell $name $master
          break
        }
        lappend swaps [list $name $master $faster]
        set setup $setup_after
        incr steps
      }
    }
    lappend lines [format "%-48s %8.1f %5d %8.1f" [get_full_name $endpoint] $setup_before $steps $setup]
  }

  set out [open $swap_file w]
  foreach swap $swaps {
    puts $out [join $swap " "]
  }
  close $out
  close [open $cell_file w]
  set report [open $reports/hold_eco_recovery.txt w]
  puts $report [format "setup target %.1f ps, hold margin %.1f ps, %d ends below, %d swaps" $target $HOLD_MARGIN \
    [llength $lines] [llength $swaps]]
  puts $report [format "%-48s %8s %5s %8s" endpoint setup steps setup_new]
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "after setup_wns_ps_slow %.1f" [worst_slack -corner slow -max]]
  puts $report [format "after hold_wns_ps_fast %.1f" [worst_slack -corner fast -min]]
  puts $report [format "after hold_wns_ps_slow %.1f" [worst_slack -corner slow -min]]
  close $report
  puts [read [open $reports/hold_eco_recovery.txt]]
  exit
}

# the result on the sign-off's parasitics
if {$step eq "report"} {
  read_signoff_parasitics
  report_corners hold_eco
  set applied [open $applied_file]
  set counts [read $applied]
  close $applied
  if {[llength $counts] != 6} {
    flow_fail "unreadable $applied_file: $counts"
  }
  write_summary hold_eco {*}$counts parasitics signoff_extraction
  exit
}

# apply the choice to the routed database
proc read_choice {file fields} {
  set lines {}
  set in_file [open $file]
  foreach line [split [read $in_file] \n] {
    if {[llength $line] == $fields} {
      lappend lines $line
    } elseif {[llength $line]} {
      flow_fail "unreadable line in $file: $line"
    }
  }
  close $in_file
  return $lines
}
set swaps [read_choice $swap_file 3]
set chosen [read_choice $cell_file 2]

set markers 0
if {[llength $swaps] || [llength $chosen]} {
  foreach {layer share} $GRT_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -start_incremental
  set touched [apply_swaps $swaps]

  set added {}
  foreach cell $chosen {
    lassign $cell pin_name master
    set net [end_net $pin_name]
    if {$net ni $touched} {
      lappend touched $net
    }
    set name [insert_hold_cell $pin_name $master]
    lappend added [$block findInst $name]
    lappend touched [end_net $pin_name]
  }

  # Only the new cells move: the others are held in place while they are legalised.
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $added} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }

  set markers [reroute $touched hold_eco]
  write_db $build_dir/10_eco.odb
}

set out [open $applied_file w]
puts $out "swaps [llength $swaps] hold_cells [llength $chosen] router_markers $markers"
close $out
