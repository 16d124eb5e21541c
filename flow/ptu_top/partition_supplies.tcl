source $::env(FLOW_DIR)/common.tcl

load_stage $::env(SUPPLY_STAGE)
set block [ord::get_db_block]

# cuts between M6 and M7 of each supply net of the top
proc supply_cuts {net_name} {
  set cuts {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getBottomLayer] getName] eq "M6" && [[$via getTopLayer] getName] eq "M7"} {
        lappend cuts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $cuts
}

# Every M6 shape of each partition supply pin must have a cut to the top's M7
# straps of the same net over it.
set report [open $build_dir/reports/partition_supplies.txt w]
set missed 0
foreach net_name {VDD VSS} {
  set cuts [supply_cuts $net_name]
  foreach inst [macro_insts] {
    if {[$inst getOrient] ne "R0"} {
      flow_fail "partition [$inst getName] is not at R0"
    }
    lassign [$inst getOrigin] origin_x origin_y
    set shapes 0
    set reached 0
    set inst_cuts 0
    foreach mterm [[$inst getMaster] getMTerms] {
      if {[$mterm getName] ne $net_name} {
        continue
      }
      set iterm [$inst findITerm $net_name]
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} {
        flow_fail "[$inst getName]/$net_name is not on net $net_name"
      }
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[[$box getTechLayer] getName] ne "M6"} {
            continue
          }
          incr shapes
          set x0 [expr {[$box xMin] + $origin_x}]
          set y0 [expr {[$box yMin] + $origin_y}]
          set x1 [expr {[$box xMax] + $origin_x}]
          set y1 [expr {[$box yMax] + $origin_y}]
          set on_shape 0
          foreach cut $cuts {
            lassign $cut cx0 cy0 cx1 cy1
            if {$cx0 < $x1 && $x0 < $cx1 && $cy0 < $y1 && $y0 < $cy1} {
              incr on_shape
            }
          }
          if {$on_shape} {
            incr reached
          }
          incr inst_cuts $on_shape
        }
      }
    }
    if {!$shapes} {
      flow_fail "[$inst getName] has no M6 shape on $net_name"
    }
    puts $report [format "%-8s %s  M6 shapes %3d  reached %3d  cuts %4d" [$inst getName] $net_name \
      $shapes $reached $inst_cuts]
    incr missed [expr {$shapes - $reached}]
  }
}
close $report
puts [read [open $build_dir/reports/partition_supplies.txt]]
if {$missed} {
  flow_fail "$missed partition supply shapes have no cut to the M7 straps"
}
