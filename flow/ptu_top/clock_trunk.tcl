set TRUNK_BUFFER BUFx12f_ASAP7_75t_R
set TRUNK_DELAY_BUFFER BUFx4_ASAP7_75t_R
set TRUNK_DELAY_SIZES {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R}
# longest wire between two trunk buffers
set TRUNK_STEP 100.0
set TRUNK_BALANCE_TOLERANCE 4.0
# The registers at a partition's ports are clocked at 92% of the view's
# latest clock tree path, at SS and at FF alike (flat timing of the routed
# levels: 308 of 334 ps and 172 of 187 ps).
set PARTITION_PORT_SHARE 0.92

set block [ord::get_db_block]
set trunk_insts {}
set trunk_nets {}

proc trunk_buffer {name master_name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  lappend ::trunk_insts $inst
  lappend ::trunk_nets $net
  return $net
}

# A run of repeaters from one point to another, first along y (a channel
# between the columns) or x (a channel between the rows), with a buffer at the
# far end; returns the net that it drives.
proc trunk_run {name input from to {first y}} {
  lassign $from x0 y0
  lassign $to x1 y1
  set length [expr {abs($y1 - $y0) + abs($x1 - $x0)}]
  set pieces [expr {max(1, int(ceil($length / $::TRUNK_STEP - 1e-6)))}]
  set net $input
  for {set i 1} {$i <= $pieces} {incr i} {
    set along [expr {$length * $i / $pieces}]
    if {$first eq "x"} {
      set x [expr {$x0 + ($x1 > $x0 ? min($along, $x1 - $x0) : -min($along, $x0 - $x1))}]
      set y [expr {$y0 + ($y1 > $y0 ? max(0, $along - abs($x1 - $x0)) : -max(0, $along - abs($x1 - $x0)))}]
    } else {
      set y [expr {$y0 + ($y1 > $y0 ? min($along, $y1 - $y0) : -min($along, $y0 - $y1))}]
      set x [expr {$x0 + ($x1 > $x0 ? max(0, $along - abs($y1 - $y0)) : -max(0, $along - abs($y1 - $y0)))}]
    }
    set net [trunk_buffer ${name}_$i $::TRUNK_BUFFER $x $y $net]
  }
  return $net
}

proc center {box} {
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# floorplan: two columns of partitions, rows from the north, each row with
# its channel below it
set core [$block getCoreArea]
set columns {}
set rows {}
foreach name $BLOCK_QUERY {
  set inst [find_macro $name]
  set box [$inst getBBox]
  dict lappend columns [$box xMin] $inst
  dict lappend rows [$box yMin] $inst
}
if {[dict size $columns] != 2 || [dict size $rows] != 4} {
  flow_fail "clock trunk: partitions stand in [dict size $columns] columns and [dict size $rows] rows, the plan has 2 and 4"
}
set west_column [dict get $columns [lindex [lsort -integer [dict keys $columns]] 0]]
set east_column [dict get $columns [lindex [lsort -integer [dict keys $columns]] 1]]
set channel_x [um [expr {([[[lindex $west_column 0] getBBox] xMax] + [[[lindex $east_column 0] getBBox] xMin]) / 2}]]

set row_bottoms [lsort -integer -decreasing [dict keys $rows]]
set row_taps {}
for {set row 0} {$row < 4} {incr row} {
  set bottom [lindex $row_bottoms $row]
  set below [expr {$row < 3 ? [[[lindex [dict get $rows [lindex $row_bottoms $row+1]] 0] getBBox] yMax] : [$core yMin]}]
  set tap_y [um [expr {($bottom + $below) / 2}]]
  set pins {}
  foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} [dict get $rows $bottom]] {
    set iterm [$inst findITerm core_clk]
    if {$iterm eq "NULL"} {
      flow_fail "clock trunk: [plain_name $inst] has no core_clk pin"
    }
    lappend pins $iterm
  }
  lappend row_taps [list $row $tap_y $pins]
}

# Each row is reached at the middle of its two clock pins, so that both
# branches of the row are equally long; the rows pair up in a binary tree
# whose nodes stand in the central channel at the middle of their rows.
proc trunk_rows {input from rows} {
  if {[llength $rows] == 1} {
    lassign [lindex $rows 0] row tap_y pins
    set pin_points [lmap iterm $pins {center [$iterm getBBox]}]
    set middle_x [expr {([lindex $pin_points 0 0] + [lindex $pin_points 1 0]) / 2}]
    set row_net [trunk_run clock_trunk_row$row $input $from [list $middle_x $tap_y]]
    foreach iterm $pins point $pin_points {
      set partition [plain_name [$iterm getInst]]
      set leaf_net [trunk_run clock_trunk_$partition $row_net [list $middle_x $tap_y] [list [lindex $point 0] $tap_y]]
      $iterm connect $leaf_net
    }
    return
  }
  set half [expr {[llength $rows] / 2}]
  foreach part [list [lrange $rows 0 $half-1] [lrange $rows $half end]] {
    set ys [lmap row $part {lindex $row 1}]
    set node [list $::channel_x [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]
    set net [trunk_run clock_trunk_rows[join [lmap row $part {lindex $row 0}] {}] $input $from $node]
    trunk_rows $net $node $part
  }
}

# The stem that the tree builder made from the port, as far as it first
# branches; the trunk starts on one of its nets
set channel_width [um [expr {[[[lindex $east_column 0] getBBox] xMin] - [[[lindex $west_column 0] getBBox] xMax]}]]
set stem [list [port_net core_clk]]
while {1} {
  set net [lindex $stem end]
  set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
  if {[llength $loads] != 1} {
    break
  }
  set output [[[lindex $loads 0] getInst] findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    break
  }
  lappend stem [$output getNet]
}
set ys [lmap row $row_taps {lindex $row 1}]
set north_edge [um [[[lindex $west_column 0] getBBox] yMax]]
foreach inst $west_column {
  set north_edge [expr {max($north_edge, [um [[$inst getBBox] yMax]])}]
}
set root [list $channel_x [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]]

# the trunk from a net of the stem: along the north strip where it starts
# there, then down the central channel to the root
proc build_trunk {tap start first} {
  set input [trunk_buffer clock_trunk_in $::TRUNK_BUFFER {*}$start $tap]
  set root_net [trunk_run clock_trunk_root $input $start $::root $first]
  trunk_rows $root_net $::root $::row_taps
}

# midpoint of the early and late arrival of a clock edge at a pin
proc clock_arrival {pin corner edge} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set pattern [expr {$edge eq "rise" ? {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} : {\(core_clk v\) r [-:]+ f ([-0-9.]+):([-0-9.]+)}}]
  if {![regexp $pattern $text -> early late]} {
    flow_fail "clock trunk: no $edge of core_clk at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

# a table of the partition's view at an input slew, linear between the points
set view_texts {}
proc view_table {lib kind edge slew} {
  if {![dict exists $::view_texts $lib]} {
    set file [open $lib]
    dict set ::view_texts $lib [read $file]
    close $file
  }
  set text [dict get $::view_texts $lib]
  set at [string first "pin(\"core_clk\")" $text]
  set at [string first "timing_type : $kind;" $text $at]
  if {$at < 0 || ![regexp -start $at "cell_$edge\\((\\w+)\\)\[^v\]*values\\(\"(\[^\"\]+)\"\\)" $text -> template values]} {
    flow_fail "clock trunk: no $kind on core_clk in $lib"
  }
  set at [string first "lu_table_template($template)" $text]
  regexp -start $at {index_1\("([^"]+)"\)} $text -> index
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  lassign [lrange $index $i-1 $i] s0 s1
  lassign [lrange $values $i-1 $i] v0 v1
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# the top's registers on paths into and out of the partitions
set partition_inputs {}
set partition_outputs {}
foreach name $BLOCK_QUERY {
  foreach pin [get_pins $name/*] {
    if {[get_full_name $pin] eq "$name/core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend partition_inputs $pin
    } elseif {[get_property $pin direction] eq "output"} {
      lappend partition_outputs $pin
    }
  }
}
set port_registers {}
foreach end [concat [get_fanin -to $partition_inputs -startpoints_only] [get_fanout -from $partition_outputs -endpoints_only]] {
  if {[get_property $end is_port]} {
    continue
  }
  set clock_pin [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
  if {[llength $clock_pin] && [get_property $clock_pin is_register_clock]} {
    dict set port_registers [get_full_name $clock_pin] $clock_pin
  }
}
if {![dict size $port_registers]} {
  flow_fail "clock trunk: no register of the top talks to the partitions"
}

# Arrival at the partitions' port registers, for each corner and edge: the
# pin's arrival and their share of the view's latest clock tree path. The
# top's side is the mean arrival of its registers that talk to the partitions.
proc trunk_balance {} {
  set figures {}
  foreach corner {slow fast} {
    foreach edge {rise fall} {
      set top [lmap pin [dict values $::port_registers] {clock_arrival $pin $corner $edge}]
      set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
      set partition {}
      set pins {}
      foreach iterm $::partition_clocks {
        set pin [get_pins [plain_name [$iterm getInst]]/core_clk]
        set arrival [clock_arrival $pin $corner $edge]
        lappend pins $arrival
        set slew [get_property $pin slew_max]
        lappend partition [expr {$arrival + $::PARTITION_PORT_SHARE * [view_table [dict get $::BLOCK_LIBS $corner] max_clock_tree_path $edge $slew]}]
      }
      set partition_mean [expr {[tcl::mathop::+ {*}$partition] / [llength $partition]}]
      dict set figures ${corner}_$edge [list [expr {$top_mean - $partition_mean}] \
        [expr {[tcl::mathfunc::max {*}$pins] - [tcl::mathfunc::min {*}$pins]}] $top_mean $partition_mean]
    }
  }
  return $figures
}

# The trunk starts on the last net of the stem that is driven from the north
# strip or the central channel, so that the top's registers and the
# partitions share the stem as far as it goes.
set core_top [um [$core yMax]]
set tap {}
foreach net [lrange $stem 1 end] {
  lassign [[[$net getFirstOutput] getInst] getLocation] x y
  set point [list [um $x] [um $y]]
  if {[lindex $point 1] > $north_edge} {
    set tap $net
    set start [list [lindex $point 0] [expr {($north_edge + $core_top) / 2}]]
    set first x
  } elseif {abs([lindex $point 0] - $channel_x) < $channel_width / 2} {
    set tap $net
    set start $point
    set first y
  }
}
if {$tap eq ""} {
  flow_fail "clock trunk: the stem of core_clk has no buffer in the north strip or the central channel"
}
build_trunk $tap $start $first

# the balance is estimated as extraction would give it, by the layout tool's own setting
source $::env(LAYOUT_HOOKS)/ptu_top_trunk.tcl
detailed_placement
estimate_parasitics -placement
set lag [lindex [dict get [trunk_balance] slow_rise] 0]
puts [format "clock trunk: from %s, the top's registers %.1f ps after the partitions'" [$tap getName] $lag]

# A chain of delay cells closes the difference, ahead of the top's tree where
# the partitions are late and on the trunk where they are early. Cells scale
# differently from the partitions' trees between the corners and between the
# edges, so the chain grows while the largest difference of the two corners
# and edges falls, and its last cell then takes the size that leaves the least.
proc balance_error {} {
  set worst 0
  dict for {key values} [trunk_balance] {
    set worst [expr {max($worst, abs([lindex $values 0]))}]
  }
  return $worst
}
set late [expr {$lag < 0}]
set net [expr {$late ? $tap : [[[lindex $trunk_insts 0] findITerm Y] getNet]}]
set loads [lsearch -all -inline -not -exact [$net getITerms] [$net getFirstOutput]]
if {$late} {
  set loads [lsearch -all -inline -not -exact $loads [[lindex $trunk_insts 0] findITerm A]]
}
set pins [lmap iterm $loads {get_pins [plain_name [$iterm getInst]]/[[$iterm getMTerm] getName]}]
lassign [[[$net getFirstOutput] getInst] getLocation] x y
set delay_insts {}
set error [balance_error]
while {$error > $TRUNK_BALANCE_TOLERANCE} {
  set buffer [insert_buffer -buffer_cell $TRUNK_DELAY_BUFFER -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name clock_trunk_delay -net_name clock_trunk_delay_net]
  set inst [$block findInst [get_full_name $buffer]]
  detailed_placement
  estimate_parasitics -placement
  set next [balance_error]
  if {$next >= $error} {
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      if {$iterm ne [$inst findITerm Y]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    estimate_parasitics -placement
    break
  }
  set error $next
  lappend delay_insts $inst
  set pins [list [get_pins [get_full_name $buffer]/A]]
}
if {[llength $delay_insts]} {
  set last [lindex $delay_insts end]
  set best [list $error [[$last getMaster] getName]]
  foreach size $TRUNK_DELAY_SIZES {
    $last swapMaster [[ord::get_db] findMaster $size]
    set error [balance_error]
    if {$error < [lindex $best 0]} {
      set best [list $error $size]
    }
  }
  $last swapMaster [[ord::get_db] findMaster [lindex $best 1]]
  detailed_placement
  estimate_parasitics -placement
}
foreach inst $delay_insts {
  lappend trunk_insts $inst
  lappend trunk_nets [[$inst findITerm Y] getNet]
}

set balance [trunk_balance]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer $::CLOCK_WIRE_LAYER
estimate_parasitics -placement
dict for {key figures} $balance {
  puts [format "clock trunk: %s, top registers %.1f ps after the partitions' (%.1f against %.1f), partition pins within %.1f ps" \
    [string map {_ {, }} $key] [lindex $figures 0] [lindex $figures 2] [lindex $figures 3] [lindex $figures 1]]
}
puts "clock trunk: [llength $trunk_insts] buffers, [llength $delay_insts] of them delay cells, from [$tap getName]"

# the trunk stays as built through the repairs of later stages
foreach inst $trunk_insts {
  set_dont_touch [get_cells [plain_name $inst]]
}
foreach net $trunk_nets {
  set_dont_touch [get_nets [plain_name $net]]
}
