source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

# Hold repair of the routed top, after the timing ECO. As there, the first
# session chooses on extracted parasitics and a second one applies the choice
# to the routed database as it was read.
set step $::env(HOLD_STEP)
if {$step ni {choose apply}} {
  flow_fail "HOLD_STEP is $step, not choose or apply"
}
set reports $build_dir/reports
set swap_file $reports/hold_eco_swaps.txt
set cell_file $reports/hold_eco_cells.txt

load_corners 10_eco
set_layout_rules
set block [ord::get_db_block]
unset_dont_use $HOLD_CELLS

# The flow's hold slack at the fast corner came out above the sign-off's by up
# to 7.9 ps on ends that input ports reach and 18.9 ps on the partitions'
# inputs, for 99% of the ends within 50 ps of failing (top_corr_2,
# runs/flow_correlation.rst). Those ends are padded up to the hold margin plus
# that difference, rounded up, so that the margin holds at the sign-off.
set allowances {port 8.0 partition 19.0}

# A hold cell must leave the flow's setup margin plus the 5.9 ps by which the
# flow's setup slack of the port inputs came out above the sign-off's
# (top_corr_2), rounded up. The window of the weight inputs is about 55 ps at
# the flow, and a cell costs there about twice at the slow corner what it gives
# at the fast one, so the buffers come first, fastest first.
set setup_floor [expr {$SETUP_MARGIN + 6.0}]
set pad_cells [concat BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R $HOLD_CELLS]
set narrower_buffers {BUFx4 BUFx3 BUFx2}

proc worst_at {pin delay corner} {
  set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    flow_fail "no $delay path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $paths 0] slack]
}

proc pin_location {name} {
  set iterm [$::block findITerm $name]
  if {$iterm eq "NULL"} {
    flow_fail "no pin $name"
  }
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [um $x] [um $y]]
}

proc insert_hold_cell {pin_name master} {
  set cell [insert_buffer -buffer_cell $master -load_pins [list $pin_name] -location [pin_location $pin_name] \
    -buffer_name hold_eco -net_name hold_eco]
  if {[catch {get_name $cell} name]} {
    set name [$cell getName]
  }
  return $name
}

if {$step eq "choose"} {
  read_budgets extracted
  set worst_allowance [tcl::mathfunc::max {*}[dict values $allowances]]
  set limit [expr {$HOLD_MARGIN + $worst_allowance}]
  set paths [find_timing_paths -path_delay min -corner fast -group_path_count 100000 -slack_max $limit]

  # the ends to pad and the slack that each must reach
  set ends {}
  foreach path $paths {
    set endpoint [get_property $path endpoint]
    set allowance 0.0
    if {[[get_property $path startpoint] is_top_level_port]} {
      set allowance [dict get $allowances port]
    }
    if {![$endpoint is_top_level_port]} {
      set inst [sta::sta_to_db_inst [$endpoint instance]]
      if {[[$inst getMaster] isBlock]} {
        set allowance [expr {max($allowance, [dict get $allowances partition])}]
      }
    }
    set target [expr {$HOLD_MARGIN + $allowance}]
    if {$allowance > 0 && [get_property $path slack] < $target && ![$endpoint is_top_level_port]} {
      lappend ends [list [get_full_name $endpoint] $target]
    }
  }

  # First the path's own cells step to a slower threshold flavour or a
  # narrower buffer, which costs no wires and comes in steps of a few ps. An
  # end still short then gets the smallest hold cell that reaches the target,
  # else the largest that keeps setup, else none.
  set swaps {}
  set chosen {}
  set lines {}
  foreach end $ends {
    lassign $end pin_name target
    set pin [get_pins $pin_name]
    set hold_before [worst_at $pin min fast]
    set setup_before [worst_at $pin max slow]
    set hold $hold_before
    set setup $setup_before
    set steps 0

    set path [lindex [find_timing_paths -to $pin -path_delay min -corner fast -group_path_count 1] 0]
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
        set hold_after [worst_at $pin min fast]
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
        set hold_padded [worst_at $pin min fast]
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
  puts $report [format "hold margin %.1f ps, allowances %s, setup floor %.1f ps, %d ends below, %d swaps, %d hold cells" \
    $HOLD_MARGIN $allowances $setup_floor [llength $ends] [llength $swaps] [llength $chosen]]
  puts $report [format "%-48s %8s %8s %8s %5s %-22s %8s %8s" endpoint target hold setup steps cell hold_new setup_new]
  foreach line $lines {
    puts $report $line
  }
  puts $report [format "after hold_wns_ps_fast %.1f" [worst_slack -corner fast -min]]
  puts $report [format "after setup_wns_ps_slow %.1f" [worst_slack -corner slow -max]]
  close $report
  puts [read [open $reports/hold_eco_choice.txt]]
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
    set net [[$block findITerm $pin_name] getNet]
    if {$net ni $touched} {
      lappend touched $net
    }
    set name [insert_hold_cell $pin_name $master]
    lappend added [$block findInst $name]
    lappend touched [[$block findITerm $pin_name] getNet]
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

read_budgets extracted
report_corners hold_eco
write_summary hold_eco swaps [llength $swaps] hold_cells [llength $chosen] router_markers $markers
