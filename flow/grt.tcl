source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 8_cts placement
set_layout_rules

foreach {layer share} $GRT_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
# The router writes its congestion report only where edges overflow.
set reports $build_dir/reports
file delete $reports/congestion.rpt $reports/congestion_final.rpt
global_route -congestion_report_file $reports/congestion.rpt -verbose

# repair on the routes' wires, then route the changed nets again
estimate_parasitics -global_routing
report_corners grt_before_repair
repair_design
repair_setup
repair_hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_final.rpt
set overflow 0
if {[file exists $reports/congestion_final.rpt]} {
  set overflow [regexp -all -line {^violation type} [read [open $reports/congestion_final.rpt]]]
}
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -global_routing
report_corners grt
write_summary grt overflow_edges $overflow
save_stage 9_grt
write_guides $build_dir/9_grt.guide
write_def $build_dir/9_grt.def
