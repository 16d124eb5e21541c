source $::env(FLOW_DIR)/common.tcl

set key targets_$level
set database $::env(TARGETS_DB)
if {![file isfile $database]} {
  puts "$key: FAIL, cannot run: no database $database"
  exit 1
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $database
set block [ord::get_db_block]

set utilization_target 56.0
set slvt_limit 35.0
set spare_target 3.0
set channel_limit 10.0

set met {}
set misses {}
proc judge {ok text} {
  if {$ok} {
    lappend ::met $text
  } else {
    lappend ::misses $text
  }
}

# areas as the plan defines utilization: every standard cell with taps,
# spares and buffers, no filler or decap, over the core less the macros
set cell_area 0
set macro_area 0
set spare_area 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + $area}]
  }
  if {[$master getType] eq "CORE"} {
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
  }
}
if {!$cells} {
  puts "$key: FAIL, cannot run: no standard cell in $database"
  exit 1
}
set core [$block getCoreArea]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $macro_area}]

# the die cost sets a floor on the density, and the cells that the clock
# tree and repair add after placement only raise it
if {$level eq "ptu_part"} {
  set utilization [expr {100.0 * $cell_area / $free_area}]
  judge [expr {$utilization >= $utilization_target}] \
    [format "utilization %.1f%% (at least %.0f%%)" $utilization $utilization_target]
}

set slvt_share [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] [format "SLVT %.1f%% of %d cells (at most %.0f%%)" $slvt_share $cells $slvt_limit]

set spare_share [expr {100.0 * $spare_area / $cell_area}]
judge [expr {$spare_share >= $spare_target}] \
  [format "spares %.2f%% of %.0f um2 of cells (at least %.0f%%)" $spare_share $cell_area $spare_target]

# channels between neighbouring partitions, across each row and between rows
if {$level eq "ptu_top"} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ptu_part"} {
      lappend boxes [list [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] \
        [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]]
    }
  }
  if {[llength $boxes] != 8} {
    puts "$key: FAIL, cannot run: [llength $boxes] partitions in $database, the plan has 8"
    exit 1
  }
  set widest 0
  set channels 0
  foreach a $boxes {
    lassign $a ax0 ay0 ax1 ay1
    foreach b $boxes {
      lassign $b bx0 by0 bx1 by1
      # b east of a, facing it, or b below a, facing it
      if {$bx0 >= $ax1 && $by0 < $ay1 && $ay0 < $by1} {
        set gap [expr {$bx0 - $ax1}]
      } elseif {$by1 <= $ay0 && $bx0 < $ax1 && $ax0 < $bx1} {
        set gap [expr {$ay0 - $by1}]
      } else {
        continue
      }
      # only the nearest neighbour on that side forms a channel
      set nearest 1
      foreach c $boxes {
        lassign $c cx0 cy0 cx1 cy1
        if {$c eq $a || $c eq $b} {
          continue
        }
        if {$bx0 >= $ax1 && $cx0 >= $ax1 && $cx0 < $bx0 && $cy0 < $ay1 && $ay0 < $cy1} {
          set nearest 0
        }
        if {$by1 <= $ay0 && $cy1 <= $ay0 && $cy1 > $by1 && $cx0 < $ax1 && $ax0 < $cx1} {
          set nearest 0
        }
      }
      if {$nearest} {
        incr channels
        set widest [expr {max($widest, $gap)}]
      }
    }
  }
  judge [expr {$channels >= 10 && $widest <= $channel_limit + 1e-6}] \
    [format "%d channels between partitions, widest %.2f um (at most %.0f um)" $channels $widest $channel_limit]
}

set where "in [file tail $database]"
if {[llength $misses]} {
  puts "$key: MISS [join $misses {, }]; met [join $met {, }] $where"
  exit 1
}
puts "$key: met [join $met {, }] $where"
