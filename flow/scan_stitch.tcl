source $::env(FLOW_DIR)/common.tcl

load_stage 5_spares

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![matches_any [plain_name $inst] $SCAN_EXCLUDE]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set total [llength $flops]
if {$total < $SCAN_CHAINS} {
  flow_fail "$total scan flops for $SCAN_CHAINS chains"
}

# Chains by location: the flops are cut into equal stripes by x, one a chain.
# A chain runs north up the west half of its stripe and back south down the
# east half, in bands of rows, so both its ends lie near the south edge.
proc by_bands {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$descending ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}
set band [dbu $SCAN_BAND]
set flops [lsort -integer -index 1 $flops]
set chains {}
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set first [expr {$chain * $total / $SCAN_CHAINS}]
  set last [expr {($chain + 1) * $total / $SCAN_CHAINS - 1}]
  set stripe [lrange $flops $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat [by_bands [lrange $stripe 0 [expr {$half - 1}]] $band 0] \
    [by_bands [lrange $stripe $half end] $band 1]]
  lappend chains $order
}

# stitch: scan_in to the first scan input, each inverting output to the next
# scan input, and the last output to scan_out in place of its tie cell
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_qn]
    $iterm connect $net
  }
  return $net
}
set report [open $build_dir/reports/scan_chains.txt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set order [lindex $chains $chain]
  set previous [port_net "$SCAN_IN\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [output_net $inst]
  }
  set port [$block findBTerm "$SCAN_OUT\[$chain\]"]
  if {$port eq "NULL"} {
    flow_fail "port $SCAN_OUT\[$chain\] is missing"
  }
  set old [$port getNet]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] ne [lindex $::env(TIELO_CELL_AND_PORT) 0]} {
        flow_fail "$SCAN_OUT\[$chain\] is driven by [plain_name $driver], not by a tie cell"
      }
      odb::dbInst_destroy $driver
    }
    $port disconnect
    odb::dbNet_destroy $old
  }
  $port connect $previous
  puts $report "chain $chain length [llength $order] in $SCAN_IN\[$chain\] out $SCAN_OUT\[$chain\]"
  foreach inst $order {
    puts $report "  [plain_name $inst]"
  }
}
close $report

set lengths [lmap order $chains {llength $order}]
puts "scan stitch: $total flops in $SCAN_CHAINS chains of [join $lengths {, }]"
check_constraints stitch_setup.rpt
save_stage 6_stitch
