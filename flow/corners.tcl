source $::env(FLOW_DIR)/$::env(LEVEL)/backend.tcl

# The back-end stages time the slow and the fast corner in one session. The
# memories have one timing view, which serves both. The constraints are read
# here with their port budgets counting from the clocks alone; read_budgets
# gives them their reference registers once the wires are in place.
proc load_corners {stage {parasitics none}} {
  define_corners slow fast
  set block_lefs {}
  set block_libs {slow {} fast {}}
  if {[info exists ::BLOCK_LIBS]} {
    set block_lefs $::env(EXTRA_LEFS)
    set block_libs $::BLOCK_LIBS
  }
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $block_lefs] {
    read_lef $lef
  }
  foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) [dict get $block_libs slow]] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FAST_LIB_FILES) $::env(MACRO_LIBS) [dict get $block_libs fast]] {
    read_liberty -corner fast $lib
  }
  read_db $::build_dir/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
  set built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]
  set ::clock_tree_built 0
  read_checked_sdc [flow_constraints]
  set ::clock_tree_built $built
  if {$parasitics ne "none"} {
    read_budgets $parasitics
  }
}

proc make_parasitics {kind} {
  switch -- $kind {
    placement { estimate_parasitics -placement }
    global_routing { estimate_parasitics -global_routing }
    extracted { extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing }
    default { flow_fail "no parasitics of kind $kind" }
  }
}

# The port budgets count from the register nearest the tree's mean arrival,
# which the constraints pick while they are read, as the sign-off does on its
# extraction. Read without the tree's wires, the mean came out 370 ps early and
# the pick fell on a register far from the routed mean. The parasitics are made
# again after the reading, so that the ports' loads count. A session reads the
# budgets once, because a reference pin cannot be replaced.
proc read_budgets {parasitics} {
  if {[info exists ::budget_references]} {
    flow_fail "the port budgets were read once in this session already"
  }
  set_propagated_clock [all_clocks]
  make_parasitics $parasitics
  set ::clock_tree_built 1
  read_checked_sdc [flow_constraints]
  set_propagated_clock [all_clocks]
  make_parasitics $parasitics
  set ::budget_references {}
  foreach clock [all_clocks] {
    set words [at_mean_arrival [get_name $clock]]
    set at [lsearch -exact $words -reference_pin]
    if {$at >= 0} {
      dict set ::budget_references [get_name $clock] [get_full_name [lindex $words $at+1]]
    }
  }
}

# each reference register's clock arrival against the mean of its clock's
# registers, at each corner, for the stage summary
proc reference_offsets {} {
  set figures {}
  if {![info exists ::budget_references]} {
    return $figures
  }
  dict for {clock pin_name} $::budget_references {
    dict for {corner pins} [::clock_arrival::sinks $clock] {
      set mean [::clock_arrival::mean $pins]
      set offset nan
      dict for {pin time} $pins {
        if {[get_full_name $pin] eq $pin_name} {
          set offset [expr {$time - $mean}]
        }
      }
      lappend figures reference_offset_ps_${clock}_$corner [format %.1f $offset]
    }
  }
  return $figures
}

# The layout is repaired with the scan enable left free. Functional mode holds
# it low, which would hide the shift paths from hold repair; with it free, the
# hold checks of both modes are seen at once. The copies keep every other line.
proc flow_constraints {} {
  set copies $::build_dir/constraints
  file mkdir $copies
  foreach file $::env(SDC_FILES) {
    set text [read [open $file]]
    set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_case_analysis\s.*scan_en}]
    set out [open $copies/[file tail $file] w]
    puts $out [join $kept \n]
    close $out
  }
  return $copies/[file tail $::env(SDC)]
}

proc report_corners {prefix} {
  set reports $::build_dir/reports
  foreach corner {slow fast} {
    report_checks -corner $corner -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${prefix}_setup_$corner.rpt
    report_checks -corner $corner -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
      > $reports/${prefix}_hold_$corner.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${prefix}_electrical.rpt
  report_clock_skew -digits 1 > $reports/${prefix}_skew.rpt
}

# The requantizer's rounding stage keeps a setup reserve at the slow corner
# for the metal-only change of its rounding, so every stage reports it, and
# setup repair sees the stage bounded at the period less the reserve. The
# bound lives in the session alone and is taken back after the repair.
proc repair_setup {} {
  if {![info exists ::ROUNDING_STAGE]} {
    repair_timing -setup -setup_margin $::SETUP_MARGIN
    return
  }
  lassign $::ROUNDING_STAGE from to
  set period [get_property [get_clocks $::ROUNDING_CLOCK] period]
  set_max_delay [expr {$period - $::ROUNDING_RESERVE}] -from [get_cells $from] -to [get_cells $to]
  repair_timing -setup -setup_margin $::SETUP_MARGIN
  unset_path_exceptions -from [get_cells $from] -to [get_cells $to]
}

# A level that names a shift margin is repaired for hold mode by mode: the
# functional paths with the scan enable low at the full margin, then the shift
# paths with it high at their own. The kit's hold cells, which the synthesis
# list keeps out, are let in for it.
proc repair_hold {} {
  if {![info exists ::SHIFT_HOLD_MARGIN]} {
    repair_timing -hold -hold_margin $::HOLD_MARGIN
    return
  }
  unset_dont_use $::HOLD_CELLS
  set enable [get_ports $::SCAN_ENABLE]
  set_case_analysis 0 $enable
  repair_timing -hold -hold_margin $::HOLD_MARGIN {*}$::HOLD_REPAIR_OPTIONS
  set_case_analysis 1 $enable
  repair_timing -hold -hold_margin $::SHIFT_HOLD_MARGIN {*}$::HOLD_REPAIR_OPTIONS
  unset_case_analysis $enable
  set_dont_use $::HOLD_CELLS
}

proc rounding_slack {} {
  lassign $::ROUNDING_STAGE from to
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max \
    -corner slow -group_path_count 1]
  if {![llength $paths]} {
    flow_fail "no path from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}

# cell area with taps and without filler, and macro area
proc cell_areas {} {
  set cells 0
  set macros 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cells [expr {$cells + $area}]
    }
  }
  return [list $cells $macros]
}

# the stage's figures, one per line
proc write_summary {prefix args} {
  set report [open $::build_dir/reports/${prefix}_summary.txt w]
  if {[info exists ::ROUNDING_STAGE]} {
    puts $report [format "rounding_stage_setup_ps_slow %.1f" [rounding_slack]]
  }
  foreach corner {slow fast} {
    puts $report [format "setup_wns_ps_$corner %.1f" [worst_slack -corner $corner -max]]
    puts $report [format "hold_wns_ps_$corner %.1f" [worst_slack -corner $corner -min]]
  }
  puts $report [format "setup_tns_ps %.1f" [total_negative_slack -max]]
  puts $report [format "hold_tns_ps %.1f" [total_negative_slack -min]]
  lassign [cell_areas] cell_area macro_area
  set core [[ord::get_db_block] getCoreArea]
  set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]
  puts $report [format "std_cell_area_um2 %.1f" $cell_area]
  puts $report [format "utilization_pct %.1f" [expr {100 * $cell_area / $free_area}]]
  puts $report "instances [llength [[ord::get_db_block] getInsts]]"
  foreach {name value} [concat [reference_offsets] $args] {
    puts $report "$name $value"
  }
  close $report
  puts [read [open $::build_dir/reports/${prefix}_summary.txt]]
}
