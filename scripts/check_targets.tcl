set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(BUILD_DIR)/7_place.odb"}]
# a floorplan with its power grid is held to the outline, macros, pins and
# supplies; scan chains and spares come with placement
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
if {$stage ni {placed floorplan}} {
  puts "MISS: CHECK_STAGE is $stage, not placed or floorplan"
  exit 1
}
source $::env(FLOW_DIR)/common.tcl

set misses 0
proc miss {message} {
  puts "MISS: $message"
  incr ::misses
}
proc pass {message} {
  puts "ok: $message"
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# targets of the plan, and the routing layers of the locked limits
set limits [read [open signoff/$level.limits.toml]]
if {![regexp {top_layer = "(M\d)"} $limits -> top_layer] ||
    ![regexp {top_supply_layer = "(M\d)"} $limits -> supply_layer]} {
  puts "MISS: no routing layers in signoff/$level.limits.toml"
  exit 1
}
set halo_target 2.0
set utilization_target 56.0
set utilization_tolerance 1.0
set spare_target 3.0

# settings against the targets
if {$MAX_ROUTING_LAYER ne $top_layer} {
  miss "the flow routes signals up to $MAX_ROUTING_LAYER, the limit is $top_layer"
} else {
  pass "signal routing up to $top_layer"
}
if {$MACRO_PLACE_HALO < $halo_target} {
  miss "macro halo setting $MACRO_PLACE_HALO um is under $halo_target um"
}
if {$level eq "ptu_part" && $CORE_UTILIZATION != $utilization_target} {
  miss "utilization setting $CORE_UTILIZATION is not $utilization_target"
}

# routing layers in the design: no pin or supply shape above the limits
set top_signal [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply [[$tech findLayer $supply_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set limit [expr {$supply ? $top_supply : $top_signal}]
      if {[$layer getRoutingLevel] > $limit} {
        miss "pin [$bterm getName] lies on [$layer getName]"
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set highest 0
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set highest [expr {max($highest, [[$box getTechLayer] getRoutingLevel])}]
      }
    }
    if {$highest > $top_supply} {
      miss "supply net [$net getName] reaches routing level $highest"
    } elseif {$highest < $top_supply} {
      miss "supply net [$net getName] stops below $supply_layer"
    } else {
      pass "supply net [$net getName] tops out on $supply_layer"
    }
  }
}

# utilization as the plan defines it: cells with taps, spares and buffers,
# over the core less the macros
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set macro_area 0
set cell_area 0
set tap_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![string match *FILLER* [$master getName]] && ![string match *DECAP* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set tap_area [expr {$tap_area + $area}]
    }
  }
}
set utilization [expr {100.0 * $cell_area / ($core_area - $macro_area)}]
if {$level eq "ptu_part"} {
  if {abs($utilization - $utilization_target) > $utilization_tolerance} {
    miss [format "utilization %.1f%%, the plan's is %.0f%%" $utilization $utilization_target]
  } else {
    pass [format "utilization %.1f%%" $utilization]
  }
} else {
  puts [format "note: utilization %.1f%%" $utilization]
}

# macros: inside the core, on the grid, apart, and with a halo free of rows and cells
set grid [expr {round([$tech getManufacturingGrid])}]
set halo [expr {round($halo_target * [$tech getDbUnitsPerMicron])}]
set keepouts {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    miss "macro [plain_name $inst] is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "macro [plain_name $inst] lies outside the core"
  }
  if {$grid > 0 && ([$box xMin] % $grid || [$box yMin] % $grid)} {
    miss "macro [plain_name $inst] is off the manufacturing grid"
  }
  foreach other $keepouts {
    lassign $other name llx lly urx ury
    if {[$box xMin] < $urx - $halo && $llx + $halo < [$box xMax] && [$box yMin] < $ury - $halo && $lly + $halo < [$box yMax]} {
      miss "macros [plain_name $inst] and $name overlap"
    }
  }
  lappend keepouts [list [plain_name $inst] [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
proc in_keepout {box} {
  foreach keepout $::keepouts {
    lassign $keepout name llx lly urx ury
    if {[$box xMin] < $urx && $llx < [$box xMax] && [$box yMin] < $ury && $lly < [$box yMax]} {
      return $name
    }
  }
  return ""
}
set intruders 0
foreach row [$block getRows] {
  set name [in_keepout [$row getBBox]]
  if {$name ne ""} {
    if {$intruders < 10} {
      miss "row [$row getName] enters the halo of $name"
    }
    incr intruders
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set name [in_keepout [$inst getBBox]]
  if {$name ne ""} {
    if {$intruders < 10} {
      miss "cell [plain_name $inst] lies in the halo of $name"
    }
    incr intruders
  }
}
if {$intruders == 0} {
  pass "[llength $macros] macros with ${halo_target} um halos free of rows and cells"
} else {
  miss "$intruders rows and cells in macro halos"
}

# the side of a macro on which its signal pins lie
proc pin_side {inst} {
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
      incr count
    }
  }
  set box [$inst getBBox]
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

if {$level eq "ptu_part"} {
  # macro columns of the plan
  set expected_side {G0 east G1 east V0 west V1 west D0 west D1 east P west H0 west H1 east}
  set slots {}
  foreach {slot pattern orientation} $MACRO_QUERY {
    set found {}
    foreach inst $macros {
      if {[string match $pattern [plain_name $inst]]} {
        lappend found $inst
      }
    }
    if {[llength $found] != 1} {
      miss "macro $slot matches [llength $found] instances"
      continue
    }
    set inst [lindex $found 0]
    dict set slots $slot [$inst getBBox]
    set side [pin_side $inst]
    if {$side ne [dict get $expected_side $slot]} {
      miss "macro $slot has its pins on the $side side"
    }
  }
  proc edge {slot side} {
    return [um [[dict get $::slots $slot] $side]]
  }
  if {[dict size $slots] == 9} {
    set checks [list \
      "G0 and G1 on the west edge" [expr {[edge G0 xMin] == [um [$core xMin]] && [edge G1 xMin] == [um [$core xMin]]}] \
      "V0 and V1 on the east edge" [expr {[edge V0 xMax] == [um [$core xMax]] && [edge V1 xMax] == [um [$core xMax]]}] \
      "D0 and D1 back to back" [expr {abs([edge D0 xMax] - [edge D1 xMin]) < 0.01}] \
      "H0 and H1 back to back" [expr {abs([edge H0 xMax] - [edge H1 xMin]) < 0.01}] \
      "D above P above H" [expr {[edge D0 yMin] >= [edge P yMax] + 2 * $halo_target && [edge P yMin] >= [edge H0 yMax] + 2 * $halo_target}] \
      "centre column between the others" [expr {[edge G0 xMax] < [edge D0 xMin] && [edge D1 xMax] < [edge V0 xMin] && [edge G0 xMax] < [edge P xMin] && [edge P xMax] < [edge V0 xMin]}] \
    ]
    foreach {text result} $checks {
      if {$result} {
        pass $text
      } else {
        miss "macro columns: not $text"
      }
    }
  }

  # every signal pin on the south edge, activations, control and sums on
  # its west half and weights on its east half
  set die [$block getDieArea]
  set middle [expr {([$die xMin] + [$die xMax]) / 2}]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {[$box yMin] != [$die yMin]} {
        miss "pin $name is not on the south edge"
        incr misplaced
      } elseif {[regexp {^(tok_|ctl_|psum_|rst_n)} $name] && $x > $middle} {
        miss "pin $name is not on the west half"
        incr misplaced
      } elseif {[regexp {^wt_} $name] && $x < $middle} {
        miss "pin $name is not on the east half"
        incr misplaced
      }
    }
  }
  if {!$misplaced} {
    pass "[llength [$block getBTerms]] pins on their sides of the south edge"
  }
}

if {$level eq "ptu_top"} {
  # eight partitions at R0 in two columns of four, row i holding u_part(2i)
  # west and u_part(2i+1) east, with channels of 10 um at most
  set channel_limit 10.0
  set boxes {}
  foreach inst $macros {
    if {[regexp {^u_part(\d)$} [plain_name $inst] -> index]} {
      dict set boxes $index [$inst getBBox]
      if {[$inst getOrient] ne "R0"} {
        miss "[plain_name $inst] is placed at [$inst getOrient]"
      }
    }
  }
  if {[dict size $boxes] != 8} {
    miss "[dict size $boxes] partitions, the plan has 8"
  } else {
    set layout_ok 1
    for {set row 0} {$row < 4} {incr row} {
      set west [dict get $boxes [expr {2 * $row}]]
      set east [dict get $boxes [expr {2 * $row + 1}]]
      set gap [um [expr {[$east xMin] - [$west xMax]}]]
      if {[$west yMin] != [$east yMin] || $gap < 0 || $gap > $channel_limit + 1e-6} {
        miss "row $row: u_part[expr {2 * $row}] and u_part[expr {2 * $row + 1}] are not side by side within $channel_limit um"
        set layout_ok 0
      }
      if {$row > 0} {
        set above [dict get $boxes [expr {2 * $row - 2}]]
        set gap [um [expr {[$above yMin] - [$west yMax]}]]
        if {[$west xMin] != [$above xMin] || $gap < 0 || $gap > $channel_limit + 1e-6} {
          miss "row $row does not sit under row [expr {$row - 1}] within $channel_limit um"
          set layout_ok 0
        }
      }
    }
    if {$layout_ok} {
      pass "partitions in two columns of four with channels of $channel_limit um at most"
    }
  }

  # pair pins on the west edge at mid-height, the rest on the north edge
  set die [$block getDieArea]
  set third [expr {[$die dy] / 3}]
  set misplaced 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {[string match pair_* $name]} {
        if {[$box xMin] != [$die xMin] || $y < [$die yMin] + $third || $y > [$die yMax] - $third} {
          miss "pin $name is not on the middle third of the west edge"
          incr misplaced
        }
      } elseif {[$box yMax] != [$die yMax]} {
        miss "pin $name is not on the north edge"
        incr misplaced
      }
    }
  }
  if {!$misplaced} {
    pass "[llength [$block getBTerms]] pins on the west and north edges"
  }

  # the pair pins where release 1.0.1 had them, against the buffer that abuts the edge
  set pin_file [open flow/ptu_top/pair_pins.txt]
  set listed {}
  set moved 0
  foreach line [split [read $pin_file] \n] {
    if {[string match "#*" $line] || ![llength $line]} {
      continue
    }
    if {[llength $line] != 6} {
      miss "unreadable line in flow/ptu_top/pair_pins.txt: $line"
      continue
    }
    lassign $line name layer x y
    lappend listed $name
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [llength [$bterm getBPins]] != 1} {
      miss "pair pin $name is missing or has more than one shape"
      incr moved
      continue
    }
    set bpin [lindex [$bterm getBPins] 0]
    set box [$bpin getBBox]
    set found_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set found_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set found_layer [[lindex [$bpin getBoxes] 0] getTechLayer]
    if {abs($found_x - $x) > 0.0005 || abs($found_y - $y) > 0.0005 || [$found_layer getName] ne $layer} {
      if {$moved < 10} {
        miss [format "pair pin %s at %.3f %.3f on %s, planned at %.3f %.3f on %s" $name $found_x $found_y \
          [$found_layer getName] $x $y $layer]
      }
      incr moved
    }
  }
  close $pin_file
  set pair_pins [lsearch -all -inline [lmap bterm [$block getBTerms] {$bterm getName}] pair_*]
  if {[llength $listed] != [llength $pair_pins]} {
    miss "[llength $pair_pins] pair pins in the design, [llength $listed] listed"
  } elseif {$moved} {
    miss "$moved pair pins moved"
  } else {
    pass "[llength $listed] pair pins at their places of release 1.0.1"
  }

  # the outline of release 1.1
  set die_target {255.852 779.220}
  set die_size [list [um [$die dx]] [um [$die dy]]]
  if {abs([lindex $die_size 0] - [lindex $die_target 0]) > 0.0005 ||
      abs([lindex $die_size 1] - [lindex $die_target 1]) > 0.0005} {
    miss [format "die %.3f x %.3f um, the plan's is %.3f x %.3f um" {*}$die_size {*}$die_target]
  } else {
    pass [format "die %.3f x %.3f um" {*}$die_size]
  }
}

if {$stage eq "floorplan"} {
  puts "note: floorplan stage, so scan chains and spare cells are not checked"
  if {$misses} {
    puts "targets: $misses misses"
    exit 1
  }
  puts "targets: all met"
  exit
}

# scan chains, traced from each scan input through buffers and inverters
proc is_repeater {inst} {
  set master [$inst getMaster]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      incr inputs
    } elseif {[$mterm getIoType] eq "OUTPUT"} {
      incr outputs
    }
  }
  return [expr {$inputs == 1 && $outputs == 1 && ![$master isSequential] && [regexp {^(BUF|INV|HB)} [$master getName]]}]
}
proc scan_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match "$::SCAN_OUT\\\[*" [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[is_repeater $inst]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend queue [$out getNet]
          }
        }
      }
    }
  }
  return $found
}

# the plan's chains: four in each partition, and in the top four on core_clk
# and one on cfg_clk beside the partitions' own
set planned_chains [dict get {ptu_part {core_clk {0 1 2 3}} ptu_top {core_clk {32 33 34 35} cfg_clk 36}} $level]
if {$SCAN_GROUPS ne $planned_chains} {
  miss "scan chains $SCAN_GROUPS in the settings, the plan has $planned_chains"
}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set all_chained 1
foreach {clock chains} $planned_chains {
  set lengths {}
  foreach chain $chains {
    set port [$block findBTerm "$SCAN_IN\[$chain\]"]
    if {$port eq "NULL"} {
      miss "no port $SCAN_IN\[$chain\]"
      set all_chained 0
      continue
    }
    set net [$port getNet]
    set length 0
    set end ""
    set last ""
    set clocks {}
    while {$net ne "NULL"} {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        miss "chain $chain splits or stops after $length flops at [$net getName] ([llength $loads] scan loads)"
        break
      }
      lassign [lindex $loads 0] kind object
      if {$kind eq "port"} {
        set end $object
        break
      }
      if {[dict get $scan_flops [$object getName]]} {
        miss "chain $chain loops at [plain_name $object]"
        break
      }
      dict set scan_flops [$object getName] 1
      dict set clocks [clock_source $object] 1
      incr length
      set last $object
      set net [[$object findITerm QN] getNet]
    }
    if {$end ne "$SCAN_OUT\[$chain\]"} {
      miss "chain $chain from $SCAN_IN\[$chain\] ends at '$end'"
      set all_chained 0
    }
    if {[dict keys $clocks] ne [list $clock]} {
      miss "chain $chain holds flops of [join [dict keys $clocks] {, }], not of $clock alone"
    }
    if {$last ne "" && [matches_any [plain_name $last] $SCAN_CHAIN_END_EXCLUDE]} {
      miss "chain $chain ends on the synchronizer stage [plain_name $last]"
    }
    lappend lengths $length
  }
  if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    miss "$clock chains are not balanced: [join $lengths {, }]"
  } else {
    pass "$clock chains [join $chains {, }] of [join $lengths {, }] flops"
  }
}
set unchained 0
dict for {name chained} $scan_flops {
  if {!$chained} {
    incr unchained
  }
}
if {$unchained} {
  miss "$unchained scan flops are in no chain"
}
set plain_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![regexp {^(SDF|ICG)} [$master getName]]} {
    if {![matches_any [plain_name $inst] $SCAN_EXCLUDE]} {
      miss "flop [plain_name $inst] is no scan flop"
    }
    incr plain_flops
  }
}

# spare cells: their share of the cell area, held by dont_touch, and a
# cluster beside each named register group
set spare_area 0
set loose 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isSequential] && ![$inst isDoNotTouch]} {
      incr loose
    }
  }
}
set spare_share [expr {100.0 * $spare_area / ($cell_area - $tap_area)}]
if {$spare_share < $spare_target - 0.1} {
  miss [format "spare cells take %.2f%% of the cell area" $spare_share]
} else {
  pass [format "spare cells take %.2f%% of the cell area" $spare_share]
}
if {$loose} {
  miss "$loose spare gates are not dont_touch"
}
foreach {pattern count} $SPARE_HOT_SPOTS {
  set near 0
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [plain_name $inst]] && [[$inst getMaster] isSequential]} {
      lappend registers [$inst getLocation]
    }
  }
  foreach inst [$block getInsts] {
    if {[string match spare_*_g0 [$inst getName]]} {
      lassign [$inst getLocation] x y
      foreach register $registers {
        lassign $register rx ry
        if {abs($rx - $x) + abs($ry - $y) < 10 * [$tech getDbUnitsPerMicron]} {
          incr near
          break
        }
      }
    }
  }
  if {$near < $count} {
    miss "$near spare clusters within 10 um of $pattern, $count planned"
  } else {
    pass "$near spare clusters beside $pattern"
  }
}

if {$misses} {
  puts "targets: $misses misses"
  exit 1
}
puts "targets: all met"
