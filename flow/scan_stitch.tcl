source $::env(FLOW_DIR)/common.tcl

load_stage 5_spares
set block [ord::get_db_block]

# Chains by location: the flops of one clock are cut into equal stripes by x,
# one a chain, and the stripes go to the chains' ports in the order of the
# ports along the edge. A chain runs away from the edge of its ports in the
# west half of its stripe and back in the east half, in bands of rows, so
# that both its ends lie near its ports.
proc by_bands {flops band descending} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $band}]
    lappend keyed [list [expr {$descending ? -$row : $row}] [expr {$row % 2 ? -$x : $x}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

set groups {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![matches_any [plain_name $inst] $SCAN_EXCLUDE]} {
    lassign [$inst getLocation] x y
    dict lappend groups [clock_source $inst] [list $inst $x $y]
  }
}
proc pin_centre {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    flow_fail "port $name is missing"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set band [dbu $SCAN_BAND]
set chains {}
foreach {clock ports} $SCAN_GROUPS {
  set placed {}
  foreach port $ports {
    lassign [pin_centre "$SCAN_OUT\[$port\]"] x y
    lappend placed [list $port $x $y]
  }
  set placed [lsort -integer -index 1 $placed]
  set ports [lmap entry $placed {lindex $entry 0}]
  set from_north [expr {[lindex $placed 0 2] > $middle}]
  if {![dict exists $groups $clock]} {
    flow_fail "no scan flops on $clock"
  }
  set flops [lsort -integer -index 1 [dict get $groups $clock]]
  dict unset groups $clock
  set total [llength $flops]
  set count [llength $ports]
  for {set chain 0} {$chain < $count} {incr chain} {
    set stripe [lrange $flops [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set order [concat [by_bands [lrange $stripe 0 [expr {$half - 1}]] $band $from_north] \
      [by_bands [lrange $stripe $half end] $band [expr {!$from_north}]]]
    # a chain never ends on a synchronizer's first stage
    set last [expr {[llength $order] - 1}]
    while {$last > 0 && [matches_any [plain_name [lindex $order $last]] $SCAN_CHAIN_END_EXCLUDE]} {
      incr last -1
    }
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
    lappend chains [lindex $ports $chain] $order
  }
}
if {[dict size $groups]} {
  flow_fail "scan flops on clocks without chains: [dict keys $groups]"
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
set lengths {}
foreach {chain order} $chains {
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
  lappend lengths [llength $order]
}
close $report

puts "scan stitch: chains of [join $lengths {, }] flops"
check_constraints stitch_setup.rpt
save_stage 6_stitch
