source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set ::clock_tree_built 1
load_corners 9_grt
set_propagated_clock [all_clocks]
set_layout_rules
set_thread_count $ROUTE_THREADS

set reports $build_dir/reports
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
detailed_route -check_only -output_drc $reports/route_check.rpt
set markers [regexp -all -line {^\s*violation type} [read [open $reports/route_check.rpt]]]
check_placement -verbose
connect_supplies
check_supplies

# The database is saved before extraction, which drops the router's patches.
save_stage 10_route

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
report_corners route
write_summary route router_markers $markers
