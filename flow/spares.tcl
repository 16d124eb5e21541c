source $::env(FLOW_DIR)/common.tcl

load_stage 4_gpl

set block [ord::get_db_block]
set db [ord::get_db]
proc master {name} {
  set found [[ord::get_db] findMaster $name$::CELL_SUFFIX]
  if {$found eq "NULL"} {
    flow_fail "no cell $name$::CELL_SUFFIX"
  }
  return $found
}
proc cell_area {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# cluster size and count from the share of the placed cell area
set tie_master [$db findMaster [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set tie_pin [lindex $::env(TIELO_CELL_AND_PORT) 1]
set flop_master [master $SPARE_FLOP]
set cluster_area [expr {[cell_area $tie_master] + $SPARE_FLOPS * [cell_area $flop_master]}]
set cluster_width [expr {[$tie_master getWidth] + $SPARE_FLOPS * [$flop_master getWidth]}]
foreach gate $SPARE_GATES {
  set cluster_area [expr {$cluster_area + [cell_area [master $gate]]}]
  set cluster_width [expr {$cluster_width + [[master $gate] getWidth]}]
}
set tap_area 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set tap_area [expr {$tap_area + [cell_area [$inst getMaster]]}]
  }
}
# the share counts against the cell area after repair, spares included
set logic_area [expr {[std_cell_area] - $tap_area}]
set final_area [expr {$logic_area * (1 + $BUFFER_SHARE) / (1 - $SPARE_SHARE)}]
set clusters [expr {int(ceil($SPARE_SHARE * $final_area / $cluster_area))}]

# spare flops take only clocks that no gate stops, since a flop behind a closed
# gate keeps its state and a later change could not rely on it
proc gated_clock {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# sites for the clusters: first beside the named registers, then a lattice
# over the rows, thinned evenly to the count that is left
set sites {}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {pattern count} $SPARE_HOT_SPOTS {
  set x 0
  set y 0
  set found 0
  array unset clock_votes
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] inst_x inst_y
      set x [expr {$x + $inst_x}]
      set y [expr {$y + $inst_y}]
      incr found
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL" && ![gated_clock [$clock getNet]]} {
        incr clock_votes([[$clock getNet] getName])
      }
    }
  }
  if {!$found} {
    flow_fail "no register matches $pattern for spare cells"
  }

  # the clusters beside a register group take that group's own free clock, so that
  # spare flops beside the register block sit on cfg_clk
  set hot_clock {}
  set votes 0
  foreach {name count_of} [array get clock_votes] {
    if {$count_of > $votes} {
      set votes $count_of
      set hot_clock [$block findNet $name]
    }
  }
  for {set i 0} {$i < $count} {incr i} {
    lappend sites [list [expr {$x / $found}] [expr {$y / $found + ($i - $count / 2) * 2 * $row_height}] $hot_clock]
  }
  puts "spares: $count clusters beside $found registers of $pattern"
}
set spread [expr {$clusters - [llength $sites]}]
set rows [$block getRows]
proc lattice {pitch} {
  set points {}
  set core [[ord::get_db_block] getCoreArea]
  for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {set y [expr {$y + $pitch}]} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {set x [expr {$x + $pitch}]} {
      foreach row $::rows {
        set box [$row getBBox]
        if {$x >= [$box xMin] && $x < [$box xMax] - $::cluster_width && $y >= [$box yMin] && $y < [$box yMax]} {
          lappend points [list $x [$box yMin]]
          break
        }
      }
    }
  }
  return $points
}
set pitch [dbu 40.0]
while {[llength [set points [lattice $pitch]]] < $spread && $pitch > [dbu 1.0]} {
  set pitch [expr {int($pitch * 0.9)}]
}
set available [llength $points]
for {set i 0} {$i < $spread} {incr i} {
  lappend sites [lindex $points [expr {$i * $available / $spread}]]
}

# each cluster: a tie cell whose output holds every gate input low, the gates
# in a line, and scan flops on the clock leaf of the nearest register
set scan_enable [port_net $SCAN_ENABLE]

set registers {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {![gated_clock [$clock getNet]]} {
    lappend registers [list {*}[$inst getLocation] [$clock getNet]]
  }
}
if {[llength $registers] == 0} {
  flow_fail "no register on a clock without a gate for the spare flops"
}
proc nearest_clock {x y} {
  set best {}
  set best_distance inf
  foreach register $::registers {
    lassign $register rx ry net
    set distance [expr {abs($rx - $x) + abs($ry - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  return $best
}

set gates 0
set flops 0
set index 0
foreach site $sites {
  lassign $site x y hot_clock
  set prefix spare_$index
  set tie [odb::dbInst_create $block $tie_master ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_low]
  [$tie findITerm $tie_pin] connect $low
  set cells [list $tie]
  set number 0
  foreach gate $SPARE_GATES {
    set inst [odb::dbInst_create $block [master $gate] ${prefix}_g$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $low
      }
    }
    set_dont_touch [$inst getName]
    lappend cells $inst
    incr number
    incr gates
  }
  set clock [nearest_clock $x $y]
  if {$hot_clock ne ""} {
    set clock $hot_clock
  }
  for {set i 0} {$i < $SPARE_FLOPS} {incr i} {
    set flop [odb::dbInst_create $block $flop_master ${prefix}_f$i]
    [$flop findITerm D] connect $low
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm CLK] connect $clock
    lappend cells $flop
    incr flops
  }
  set_dont_touch [$tie getName]
  set_dont_touch [$low getName]
  foreach cell $cells {
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    set x [expr {$x + [[$cell getMaster] getWidth]}]
  }
  incr index
}

connect_supplies
puts [format "spares: %d clusters, %d gates, %d flops, %.1f um2 against %.1f um2 of cells expected after repair" \
  $index $gates $flops [expr {$index * $cluster_area}] $final_area]
save_stage 5_spares
