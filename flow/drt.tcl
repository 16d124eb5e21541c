source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 9_grt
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

read_budgets extracted
report_corners route
write_summary route router_markers $markers
