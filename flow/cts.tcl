source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 7_place
set_layout_rules
estimate_parasitics -placement

# The tree builder would give the memories a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off the clock before the
# tree and hung on the register tree after it.
set block [ord::get_db_block]
set memory_clocks {}
foreach inst [macro_insts] {
  set iterm [$inst findITerm $SRAM_CLOCK_PIN]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    flow_fail "memory [plain_name $inst] has no clock on $SRAM_CLOCK_PIN"
  }
  lappend memory_clocks $iterm
  $iterm disconnect
}

clock_tree_synthesis -buf_list $CTS_BUFFERS -max_skew $CTS_MAX_SKEW

# Register leaves, by their buffer, on the free-running part of the tree.
# A memory clock pin loads as much as 60 flops, so each memory gets a buffer
# of its own beside the nearest such leaf buffer, and the leaf keeps its load
# and its slew. The buffer is fed from a branch some levels above the leaf, so
# that the memory is clocked ahead of the registers that write it and their
# clock-to-output delay covers its 50 ps hold time; memory inputs keep more
# than 150 ps of setup slack at the slow corner to pay for it.
proc ungated {net} {
  for {set depth 0} {$depth < 30} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

proc register_leaves {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![ungated $net]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" \
        && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        lappend leaves [$driver getInst]
        break
      }
    }
  }
  return $leaves
}
set leaves [register_leaves]
if {![llength $leaves]} {
  flow_fail "the clock tree has no register leaves"
}
set memory_buffer [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
foreach iterm $memory_clocks {
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best {}
  set best_distance inf
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  for {set level 0} {$level < $SRAM_CLOCK_LEVELS_UP} {incr level} {
    set parent [[[$feed getFirstOutput] getInst] findITerm A]
    if {[llength [$feed getBTerms]] || $parent eq "NULL"} {
      break
    }
    set feed [$parent getNet]
  }
  set name clkbuf_memory_[string map {/ _ \\ {}} [plain_name [$iterm getInst]]]
  set buffer [odb::dbInst_create $block $memory_buffer $name]
  lassign [$best getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set clock_net [odb::dbNet_create $block ${name}_net]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  if {![ungated $clock_net]} {
    flow_fail "memory [plain_name [$iterm getInst]] is clocked behind a clock gate"
  }
  puts [format "memory clock: %s from %s beside %s, %.1f um away" [plain_name [$iterm getInst]] \
    [$feed getName] [$best getName] [um $best_distance]]
}

# The chains were stitched by location before the tree existed. Within each
# chain the flops of one leaf are now made consecutive, in the order in which
# the chain first meets them, so that a shift path starts and ends on the same
# leaf and needs no hold buffer. The ends of every chain stay as they are.
proc scan_flop {inst} {
  return [string match SDF* [[$inst getMaster] getName]]
}

proc leaf_runs {order} {
  set runs 0
  set previous {}
  foreach inst $order {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$leaf ne $previous} {
      incr runs
    }
    set previous $leaf
  }
  return $runs
}

# the scan flop that drives a scan input, through repeaters placed on the way
proc scan_driver {inst} {
  set net [[$inst findITerm SI] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set source [$driver getInst]
    if {[scan_flop $source] && [[$driver getMTerm] getName] eq "QN"} {
      return $source
    }
    if {![string match BUF* [[$source getMaster] getName]]} {
      return NULL
    }
    lappend ::scan_repeaters $source
    set net [[$source findITerm A] getNet]
  }
  return NULL
}

set successor {}
set heads {}
set flop_count 0
set scan_repeaters {}
foreach inst [$block getInsts] {
  if {![scan_flop $inst]} {
    continue
  }
  incr flop_count
  set driver [scan_driver $inst]
  if {$driver ne "NULL"} {
    set previous [$driver getName]
    if {[dict exists $successor $previous]} {
      flow_fail "scan flop [plain_name $driver] drives two scan inputs"
    }
    dict set successor $previous $inst
  } else {
    lappend heads $inst
  }
}
set port_count 0
foreach {clock ports} $SCAN_GROUPS {
  incr port_count [llength $ports]
}
if {[llength $heads] != $port_count} {
  flow_fail "[llength $heads] scan chain heads for $port_count scan ports"
}

set runs_before 0
set runs_after 0
set chained 0
foreach head $heads {
  set order [list $head]
  set inst $head
  while {[dict exists $successor [$inst getName]]} {
    set inst [dict get $successor [$inst getName]]
    lappend order $inst
  }
  incr chained [llength $order]
  incr runs_before [leaf_runs $order]

  set members {}
  set index 0
  foreach inst [lrange $order 1 end-1] {
    dict lappend members [[[$inst findITerm CLK] getNet] getName] [list [incr index] $inst]
  }
  set groups {}
  dict for {leaf entries} $members {
    lappend groups [list [lindex $entries 0 0] [lmap entry $entries {lindex $entry 1}]]
  }
  set reordered [list $head]
  foreach group [lsort -integer -index 0 $groups] {
    lappend reordered {*}[lindex $group 1]
  }
  lappend reordered [lindex $order end]
  incr runs_after [leaf_runs $reordered]

  for {set i 1} {$i < [llength $reordered]} {incr i} {
    set scan_input [[lindex $reordered $i] findITerm SI]
    $scan_input disconnect
    $scan_input connect [[[lindex $reordered [expr {$i - 1}]] findITerm QN] getNet]
  }
}
if {$chained != $flop_count} {
  flow_fail "chains hold $chained of $flop_count scan flops"
}
set idle 0
foreach inst [lsort -unique $scan_repeaters] {
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr idle
  }
}
puts "scan order: $flop_count flops, $runs_before runs of one leaf before and $runs_after after, $idle idle repeaters removed"

detailed_placement

# port budgets now count from the tree's mean arrival
read_budgets placement
report_corners cts_before_repair

repair_setup
repair_hold
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -placement
report_corners cts
write_summary cts
save_stage 8_cts
