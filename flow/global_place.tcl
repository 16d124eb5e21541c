source $::env(FLOW_DIR)/common.tcl

load_stage 3_scan
set_layout_rules

# The target density follows the rows' own fill, since the plan fixes the
# core; a floor keeps sparse rows from spreading cells away from their loads.
set density [expr {min(0.95, max($PLACE_DENSITY_FLOOR, [row_utilization] + $PLACE_DENSITY_MARGIN))}]
puts [format "global placement: rows %.1f%% full, target density %.2f" [expr {100 * [row_utilization]}] $density]
global_placement -timing_driven -routability_driven -density $density

estimate_parasitics -placement
report_worst_slack -max
report_design_area
save_stage 4_gpl
