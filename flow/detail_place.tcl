source $::env(FLOW_DIR)/common.tcl

load_stage 6_stitch
set_layout_rules
set hooks $::env(LAYOUT_HOOKS)/${level}_place.tcl
if {[file exists $hooks]} {
  source $hooks
}
estimate_parasitics -placement

# a buffer at every port, then slew, load and fanout repair; the scan enable
# is held by case analysis in function, and still needs its tree
buffer_ports
repair_design -case_ports
repair_tie_fanout [lindex $::env(TIELO_CELL_AND_PORT) 0]/[lindex $::env(TIELO_CELL_AND_PORT) 1]
repair_tie_fanout [lindex $::env(TIEHI_CELL_AND_PORT) 0]/[lindex $::env(TIEHI_CELL_AND_PORT) 1]

detailed_placement

# setup repair at the slow corner, with the derates of the constraints
estimate_parasitics -placement
report_worst_slack -max
set_thread_count $PLACE_REPAIR_THREADS
repair_timing -setup -setup_margin $PLACE_SETUP_MARGIN
detailed_placement

optimize_mirroring
check_placement -verbose
connect_supplies
check_supplies
check_constraints place_setup.rpt

# timing at the slow corner with estimated wires and ideal clocks
estimate_parasitics -placement
set reports $build_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
set wns [worst_slack -max]
set tns [total_negative_slack -max]
set hold [worst_slack -min]
set cells [expr {[std_cell_area]}]
set report [open $reports/place_summary.txt w]
puts $report [format "setup_wns_ps %.1f" $wns]
puts $report [format "setup_tns_ps %.1f" $tns]
puts $report [format "hold_wns_ps %.1f" $hold]
puts $report [format "std_cell_area_um2 %.1f" $cells]
puts $report [format "row_utilization_pct %.1f" [expr {100 * [row_utilization]}]]
puts $report "instances [llength [[ord::get_db_block] getInsts]]"
close $report
puts [read [open $reports/place_summary.txt]]

save_stage 7_place
write_def $build_dir/7_place.def
write_verilog $build_dir/7_place.v
