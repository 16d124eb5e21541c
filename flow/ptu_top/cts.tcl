source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 7_place
set_layout_rules
source $::env(LAYOUT_HOOKS)/ptu_top.tcl
estimate_parasitics -placement

# The partitions are sinks of core_clk whose views carry their internal clock
# latency (min and max clock tree paths). The tree builder reaches their clock
# pins that much ahead of the top's registers, so that the registers that talk
# to the partitions are balanced against the partitions' own registers.
clock_tree_synthesis -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
detailed_placement

# port budgets now count from the tree's mean arrival
read_budgets placement
report_corners cts_before_repair

# clock arrival at each partition and the worst paths across its edges
proc report_partitions {file} {
  set out [open $file w]
  foreach corner {slow fast} {
    foreach pin [get_pins u_part*/core_clk] {
      puts $out "clock arrival, $corner corner, at [get_full_name $pin]"
      with_output_to_variable text {report_arrival -scene $corner $pin}
      puts $out $text
    }
  }
  close $out
  foreach corner {slow fast} {
    foreach delay {max min} {
      report_checks -corner $corner -path_delay $delay -to [get_pins u_part*/*] -group_path_count 3 \
        -format end >> $file
      report_checks -corner $corner -path_delay $delay -from [get_pins u_part*/core_clk] -group_path_count 3 \
        -format end >> $file
    }
  }
}
report_partitions $build_dir/reports/cts_partitions_before_repair.rpt

# Hold repair may take the kit's delay cells, which the synthesis keeps out.
# Most hold ends are scan inputs between registers on different leaves, and
# delay cells mend them with about 40% fewer cells than buffers in the channels.
repair_setup
unset_dont_use $HOLD_CELLS
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -placement
report_corners cts
report_partitions $build_dir/reports/cts_partitions.rpt
write_summary cts
save_stage 8_cts
