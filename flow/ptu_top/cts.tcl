source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 7_place
set_layout_rules
source $::env(LAYOUT_HOOKS)/ptu_top.tcl
estimate_parasitics -placement

# The partitions take the clock from a trunk of their own, so they come off
# core_clk while the tree builder makes the tree of the top's registers.
set partition_clocks {}
foreach name $BLOCK_QUERY {
  set iterm [[find_macro $name] findITerm core_clk]
  lappend partition_clocks $iterm
  $iterm disconnect
}
# The builder spends the skew limit on timing, and at 80 ps it clocked a leaf
# of u_row3's weight registers 55 ps after the mean, past the window of the
# partition ports, so the top's tree is held to half of that.
clock_tree_synthesis -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER
source $::env(FLOW_DIR)/ptu_top/clock_trunk.tcl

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
set figures {}
dict for {key values} [trunk_balance] {
  lassign $values lag spread
  lappend figures partition_clock_spread_ps_$key [format %.1f $spread] top_after_partitions_ps_$key [format %.1f $lag]
}
write_summary cts {*}$figures
save_stage 8_cts
