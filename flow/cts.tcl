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
# of its own beside the nearest such leaf buffer, fed from the same net, and
# the leaf keeps its load and its slew.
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
detailed_placement

# port budgets now count from the tree's mean arrival
set ::clock_tree_built 1
read_checked_sdc [flow_constraints]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_corners cts_before_repair

repair_setup
repair_timing -hold -hold_margin $HOLD_MARGIN
detailed_placement
check_placement -verbose
connect_supplies
check_supplies

estimate_parasitics -placement
report_corners cts
write_summary cts
save_stage 8_cts
