source [file join [file dirname [info script]] common.tcl]

# the A database, linked into the B folder as its start
set ::clock_tree_built 1
load_corners start extracted
set_layout_rules
set block [ord::get_db_block]

# the start's timing, for the summary
lassign $ROUNDING_STAGE from to
set before [list \
  rounding_setup_ps_slow [stage_slack $from $to slow max] \
  setup_wns_ps_slow [worst_slack -corner slow -max] \
  hold_wns_ps_fast [worst_slack -corner fast -min] \
  electrical_violations [electrical_violations]]

foreach {layer share} $GRT_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# The hidden byte adds the round bit, product bit 16, to bits 24 to 17. Half to
# even adds it only if bit 17 or one of bits 15 to 0 is set, so each load of the
# round bit takes round AND (sticky OR lsb) in its place.
set round_net [inverted_output [find_register u_requant/product\[16\]]]
set lsb_net [inverted_output [find_register u_requant/product\[17\]]]
set round_loads {}
foreach iterm [$round_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
    set master [[[$iterm getInst] getMaster] getName]
    if {[regexp {^(INV|BUF|HB)} $master]} {
      eco_fail "round bit drives a repeater $master, whose loads this change does not follow"
    }
    lappend round_loads $iterm
  }
}
if {![llength $round_loads]} {
  eco_fail "round bit has no load"
}

# sticky bits in four groups of neighbours, each ORed by a NAND4 of the
# inverted outputs
set bits {}
for {set bit 0} {$bit < 16} {incr bit} {
  set register [find_register u_requant/product\[$bit\]]
  lappend bits [list [lindex [$register getLocation] 0] $register]
}
set group_nets {}
set group_gates {}
set bits [lsort -integer -index 0 $bits]
for {set group 0} {$group < 4} {incr group} {
  set registers [lmap bit [lrange $bits [expr {4 * $group}] [expr {4 * $group + 3}]] {lindex $bit 1}]
  set inputs [lmap register $registers {inverted_output $register}]
  lappend group_nets [gate NAND4 [centre $registers] eco_sticky_$group $inputs]
  lappend group_gates [lindex $eco_used end]
}

# NOR4 of the groups gives sticky low; the AO22 beside the loads gives the
# inverted round decision that the round bit's loads read
set load_point [centre [lmap iterm $round_loads {$iterm getInst}]]
set gates_point [centre [lmap name $group_gates {$block findInst $name}]]
set middle [list [expr {([lindex $gates_point 0] + [lindex $load_point 0]) / 2}] \
  [expr {([lindex $gates_point 1] + [lindex $load_point 1]) / 2}]]
set sticky_low [gate NOR4 $middle eco_sticky_n $group_nets]
set round_low [gate AO22 $load_point eco_round_n [list $lsb_net $sticky_low $round_net $round_net]]
foreach iterm $round_loads {
  connect [$iterm getInst] [[$iterm getMTerm] getName] $round_low
}
foreach name $eco_used {
  [$block findInst $name] setDoNotTouch 1
}

set markers [route_touched]
check_placement -verbose

write_stepping

make_parasitics extracted
set after [list \
  rounding_setup_ps_slow [stage_slack $from $to slow max] \
  setup_wns_ps_slow [worst_slack -corner slow -max] \
  hold_wns_ps_fast [worst_slack -corner fast -min] \
  electrical_violations [electrical_violations]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/electrical.rpt
set changed_setup [eco_paths slow max $eco_dir/reports/changed_setup_slow.rpt]
set changed_hold [eco_paths fast min $eco_dir/reports/changed_hold_fast.rpt]

set figures [list spare_gates [llength $eco_used] \
  nets_rewired [llength $eco_touched] nets_created [llength $eco_created] router_markers $markers]
foreach {name value} $before {
  lappend figures before_$name [format %.6g $value]
}
foreach {name value} $after {
  lappend figures after_$name [format %.6g $value]
}
lappend figures changed_setup_ps_slow [format %.1f $changed_setup] changed_hold_ps_fast [format %.1f $changed_hold]
foreach name $eco_used {
  lappend figures spare [list $name [[[$block findInst $name] getMaster] getName]]
}
write_figures $eco_dir/eco_summary.txt $figures
