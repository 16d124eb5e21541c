source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/eco_cells.tcl

# The first session chooses the swaps on extracted parasitics. Extraction drops
# the router's patches, so a second session applies them to the routed database
# as it was read.
set step choose
if {[info exists ::env(ECO_STEP)]} {
  set step $::env(ECO_STEP)
}
if {$step ni {choose apply}} {
  flow_fail "ECO_STEP is $step, not choose or apply"
}

set start $build_dir/10_route.odb
if {[info exists ::env(ECO_START)]} {
  set start $::env(ECO_START)
}
if {[file normalize [file dirname $start]] ne [file normalize $build_dir]} {
  flow_fail "the start database $start must lie in $build_dir"
}
set reports $build_dir/reports
set swap_file $reports/timing_eco_swaps.txt

load_corners [file rootname [file tail $start]]
set_layout_rules
set block [ord::get_db_block]

if {$step eq "choose"} {
  read_budgets extracted
  set before [list setup_wns_ps_slow [worst_slack -corner slow -max] hold_wns_ps_fast [worst_slack -corner fast -min] \
    hold_wns_ps_slow [worst_slack -corner slow -min]]

  # The flow's slack of the ends within 50 ps of failing came out at most
  # 11.1 ps above the sign-off's at the slow corner for 99% of them, on the
  # rebuilt top (top_corr_2, runs/flow_correlation.rst), so the ends are
  # mended up to a margin of more than twice that.
  set setup_margin 26.0
  if {[info exists ::env(ECO_SETUP_MARGIN)]} {
    set setup_margin $::env(ECO_SETUP_MARGIN)
  }

  # hold cells from the largest down, each step narrower than the one before
  set ladders {{HB4xp67 HB3xp67 HB2xp67 HB1xp67} {BUFx4 BUFx3 BUFx2}}

  set ends [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -slack_max $setup_margin]
  set swaps {}
  set lines {}
  set left {}
  foreach end_path $ends {
    set endpoint [get_property $end_path endpoint]
    set delay_cells {}
    set hold_buffers {}
    set logic_cells {}
    foreach point [get_property $end_path points] {
      set pin [get_property $point pin]
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      set clock_pins 0
      foreach cell_pin [get_pins -of_objects [$pin instance]] {
        incr clock_pins [llength [get_property $cell_pin clocks]]
      }
      if {$clock_pins || $inst in [concat $delay_cells $hold_buffers $logic_cells]} {
        continue
      }
      if {[regexp {^HB[1-4]xp67_} $master]} {
        lappend delay_cells $inst
      } elseif {[string match hold* [$inst getName]] && [string match BUF* $master]} {
        lappend hold_buffers $inst
      } else {
        lappend logic_cells $inst
      }
    }

    # The delay cells come first, because their steps gain about twice as much,
    # and the other cells of the path follow with a faster threshold flavour.
    set cells [concat $delay_cells $hold_buffers $logic_cells]

    # one step down a cell at a time, round the path's cells, until the
    # endpoint reaches the margin or no step is kept
    set kept 1
    set slack [worst_through $endpoint max slow]
    while {$slack < $setup_margin && $kept} {
      set kept 0
      foreach inst $cells {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        regexp {^([^_]+)(_.*)$} $master -> kind suffix
        set smaller {}
        if {$inst ni $logic_cells} {
          foreach ladder $ladders {
            set index [lsearch -exact $ladder $kind]
            if {$index >= 0 && $index < [llength $ladder] - 1} {
              set smaller [lindex $ladder $index+1]$suffix
            }
          }
        }
        if {$smaller eq ""} {
          set smaller [faster_flavour $master]
        }
        if {$smaller eq "" || [[ord::get_db] findMaster $smaller] eq "NULL"} {
          continue
        }
        set output [cell_outputs $name]
        set setup_before [worst_through $output max slow]
        set end_before [worst_through $endpoint max slow]
        if {![swap_cell $inst $smaller]} {
          continue
        }
        set setup_after [worst_through $output max slow]
        set end_after [worst_through $endpoint max slow]
        set hold_fast [worst_through $output min fast]
        set hold_slow [worst_through $output min slow]

        # a step stays where setup gains and hold keeps its margin at both corners
        if {$setup_after <= $setup_before || min($hold_fast, $hold_slow) < $HOLD_MARGIN} {
          # back to the old cell, which a box check would refuse after a narrower one
          replace_cell $name $master
          puts [format "timing ECO: %s %s -> %s refused, setup %.1f -> %.1f, hold %.1f fast %.1f slow" $name \
            $master $smaller $setup_before $setup_after $hold_fast $hold_slow]
          continue
        }
        lappend swaps [list $name $master $smaller]
        lappend lines [format "%-12s %-22s %-22s %-40s %8.1f %8.1f %8.1f %8.1f" $name $master $smaller \
          [get_full_name $endpoint] $end_before $end_after $hold_fast $hold_slow]
        set slack $end_after
        set kept 1
        if {$slack >= $setup_margin} {
          break
        }
      }
    }
    if {$slack < $setup_margin} {
      lappend left [format "%-40s %8.1f" [get_full_name $endpoint] $slack]
    }
  }

  set out_file [open $swap_file w]
  foreach swap $swaps {
    puts $out_file [join $swap " "]
  }
  close $out_file

  set report [open $reports/timing_eco_choice.txt w]
  puts $report [format "setup margin %.1f ps, hold margin %.1f ps, %d endpoints below the margin, %d swaps" \
    $setup_margin $HOLD_MARGIN [llength $ends] [llength $swaps]]
  puts $report [format "%-12s %-22s %-22s %-40s %8s %8s %8s %8s" instance old new endpoint setup setup_new \
    hold_fast hold_slow]
  foreach line $lines {
    puts $report $line
  }
  puts $report "endpoints left below the margin: [llength $left]"
  foreach line $left {
    puts $report $line
  }
  foreach {name value} $before {
    puts $report [format "before %s %.1f" $name $value]
  }
  puts $report [format "after setup_wns_ps_slow %.1f" [worst_slack -corner slow -max]]
  puts $report [format "after hold_wns_ps_fast %.1f" [worst_slack -corner fast -min]]
  puts $report [format "after hold_wns_ps_slow %.1f" [worst_slack -corner slow -min]]
  close $report
  puts [read [open $reports/timing_eco_choice.txt]]
  exit
}

# apply the swaps to the routed database
set swaps {}
set in_file [open $swap_file]
foreach line [split [read $in_file] \n] {
  if {[llength $line] == 3} {
    lappend swaps $line
  } elseif {[llength $line]} {
    flow_fail "unreadable swap: $line"
  }
}
close $in_file

set out $build_dir/10_eco.odb
if {[info exists ::env(ECO_OUT)]} {
  set out $::env(ECO_OUT)
}
set markers 0
set touched {}
if {![llength $swaps]} {
  # the copy takes the time of writing, so that make sees the stage as done
  file copy -force $start $out
  file mtime $out [clock seconds]
} else {
  foreach {layer share} $GRT_ADJUSTMENT {
    set_global_routing_layer_adjustment $layer $share
  }
  global_route -start_incremental
  set touched [apply_swaps $swaps]
  set markers [reroute $touched timing_eco]

  # saved before extraction, which drops the router's patches
  write_db $out
}

read_budgets extracted
report_corners timing_eco
set report [open $reports/timing_eco_paths.txt w]
puts $report [format "%-12s %-22s %8s %8s %8s" instance cell setup_slow hold_fast hold_slow]
foreach swap $swaps {
  set name [lindex $swap 0]
  set output [cell_outputs $name]
  puts $report [format "%-12s %-22s %8.1f %8.1f %8.1f" $name [lindex $swap 2] [worst_through $output max slow] \
    [worst_through $output min fast] [worst_through $output min slow]]
}
close $report
puts [read [open $reports/timing_eco_paths.txt]]
write_summary timing_eco swaps [llength $swaps] nets_rerouted [llength $touched] router_markers $markers
