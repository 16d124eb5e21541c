# the change writes only into a B-stepping folder, never into the A flow's
set eco_dir $::env(BUILD_DIR)
if {[file tail $eco_dir] ne "$::env(LEVEL)_b"} {
  puts stderr "ECO ERROR: $eco_dir is not the B-stepping folder of $::env(LEVEL)"
  exit 1
}

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
set eco_used {}
set eco_touched {}
set eco_created {}

proc eco_fail {message} {
  puts stderr "ECO ERROR: $message"
  exit 1
}

# a register by its RTL name, which synthesis extends after a dollar sign
proc find_register {name} {
  set found {}
  set prefix $name\$
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isSequential] && [string first $prefix [plain_name $inst]] == 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    eco_fail "register $name matches [llength $found] cells"
  }
  return [lindex $found 0]
}

# The kit's scan flops have QN alone, so every register bit is read inverted.
proc inverted_output {register} {
  if {[$register findITerm Q] ne "NULL" || [$register findITerm QN] eq "NULL"} {
    eco_fail "[plain_name $register] is not a flop with QN alone"
  }
  set net [[$register findITerm QN] getNet]
  if {$net eq "NULL"} {
    eco_fail "[plain_name $register] has no output net"
  }
  return $net
}

proc centre {insts} {
  set x 0
  set y 0
  foreach inst $insts {
    lassign [$inst getLocation] inst_x inst_y
    set x [expr {$x + $inst_x}]
    set y [expr {$y + $inst_y}]
  }
  return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# A spare is free while its inputs sit on its cluster's tie net and its
# output is open.
proc spare_free {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      return 0
    }
    if {[$iterm isInputSignal] && ![string match spare_*_low [expr {$net eq "NULL" ? "" : [$net getName]}]]} {
      return 0
    }
  }
  return 1
}

# The clock port that reaches a flop through buffers alone, or nothing where
# a clock gate lies on the way. The spare step puts a cluster's flops on the
# nearest register's leaf, which can be a gated one.
proc free_clock {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# nearest free spare of a cell type to a point; flops may also be asked for a clock port
proc take_spare {type point {clock {}}} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^spare_[0-9]+_[gf][0-9]+$} [$inst getName]] || [$inst getName] in $::eco_used} {
      continue
    }
    if {![string match ${type}x* [[$inst getMaster] getName]]} {
      continue
    }
    if {$clock ne "" && [free_clock $inst] ne $clock} {
      continue
    }
    if {[[$inst getMaster] isSequential]} {
      if {![string match spare_*_low [[[$inst findITerm D] getNet] getName]]} {
        continue
      }
    } elseif {![spare_free $inst]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    eco_fail "no free spare $type $clock"
  }
  lappend ::eco_used [$best getName]
  $best setDoNotTouch 0
  return $best
}

proc touch {net} {
  if {[lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} {
    eco_fail "net $name exists already"
  }
  set net [odb::dbNet_create $block $name]
  lappend ::eco_created $name
  touch $net
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# a spare gate whose inputs take the nets in pin order and whose output drives a new net
proc gate {type point name inputs} {
  set inst [take_spare $type $point]
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [[$iterm getMTerm] getName]
    }
  }
  if {[llength $pins] != [llength $inputs]} {
    eco_fail "[$inst getName] has pins $pins for [llength $inputs] inputs"
  }
  foreach pin [lsort $pins] net $inputs {
    connect $inst $pin $net
  }
  set output [new_net $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $output
    }
  }
  return $output
}

# slew, load and fanout violations over the whole design
proc electrical_violations {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
    + [sta::max_fanout_violation_count]}]
}

proc stage_slack {from to corner delay} {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay $delay \
    -corner $corner -group_path_count 1]
  if {![llength $paths]} {
    eco_fail "no path from $from to $to"
  }
  return [get_property [lindex $paths 0] slack]
}

# the worst path through each changed pin at one corner: a gate's output, and
# a flop's data input and output
proc eco_paths {corner delay file} {
  set report [open $file w]
  set worst inf
  set pins {}
  foreach name $::eco_used {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    foreach pin [expr {[$master isSequential] ? {D QN} : {Y}}] {
      set paths [find_timing_paths -through [get_pins $name/$pin] -path_delay $delay -corner $corner \
        -group_path_count 1]
      # a crossing has no hold check, which the report says; a pin with no path at all fails
      if {![llength $paths] && $delay eq "min" && [llength [find_timing_paths -through [get_pins $name/$pin] \
          -path_delay max -corner $corner]]} {
        puts $report [format "%-16s %-22s %-3s %8s" $name [$master getName] $pin "no hold check"]
        continue
      }
      if {![llength $paths]} {
        eco_fail "no $delay path through $name/$pin"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $report [format "%-16s %-22s %-3s %8.1f" $name [$master getName] $pin $slack]
      set worst [expr {min($worst, $slack)}]
      lappend pins $name/$pin
    }
  }
  close $report
  report_checks -through [get_pins $pins] -path_delay $delay -corner $corner -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 >> $file
  return $worst
}

# reconnected nets lose their wires and are routed again around the rest
proc route_touched {} {
  foreach net $::eco_touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::eco_dir/reports/congestion.rpt
  set_thread_count $::ROUTE_THREADS
  detailed_route -output_drc $::eco_dir/reports/route_drc.rpt -verbose 1
  detailed_route -check_only -output_drc $::eco_dir/reports/route_check.rpt
  return [regexp -all -line {^\s*violation type} [read [open $::eco_dir/reports/route_check.rpt]]]
}

# the B files, written before extraction, which drops the router's patches
proc write_stepping {} {
  write_db $::eco_dir/final.odb
  write_def $::eco_dir/final.def
  write_verilog -remove_cells [concat $::FILL_CELLS $::env(TAP_CELL_NAME)] $::eco_dir/final.v
}

proc write_figures {file figures} {
  set out [open $file w]
  foreach {name value} $figures {
    puts $out "$name $value"
  }
  close $out
  puts [read [open $file]]
}
