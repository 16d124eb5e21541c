source [file join [file dirname [info script]] common.tcl]

# the A database, linked into the B folder as its start
set ::clock_tree_built 1
load_corners start extracted
set_layout_rules
set block [ord::get_db_block]

set before [list \
  setup_wns_ps_slow [worst_slack -corner slow -max] \
  hold_wns_ps_fast [worst_slack -corner fast -min] \
  electrical_violations [electrical_violations]]

foreach {layer share} $GRT_ADJUSTMENT {
  set_global_routing_layer_adjustment $layer $share
}
global_route -start_incremental

# nets of one signal behind buffers and inverters, each with its polarity
proc repeated {net} {
  set found [list [list $net 0]]
  for {set i 0} {$i < [llength $found]} {incr i} {
    lassign [lindex $found $i] current inverted
    foreach iterm [$current getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} $master]} {
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found [list [$output getNet] [expr {$inverted ^ [string match INV* $master]}]]
      }
    }
  }
  return $found
}

# the copy of a signal of the wanted polarity with a pin nearest to a point;
# a port's own net is left to its input buffer, so that no port meets logic
# unbuffered
proc nearest_copy {net inverted point {own 1}} {
  lassign $point x y
  set best NULL
  set best_distance inf
  foreach copy [repeated $net] {
    lassign $copy candidate polarity
    if {$polarity != $inverted || (!$own && $candidate eq $net)} {
      continue
    }
    foreach iterm [$candidate getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$found && $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    eco_fail "no copy of [$net getName] with polarity $inverted"
  }
  return $best
}

# A wire that a x1 spare drives over more than about 60 um breaks the
# library's slew limit, so longer ones are cut by spare inverters, one more
# where the polarity asks for it.
set SEGMENT [dbu 60.0]
proc repeat {net from to inverted name} {
  lassign $from from_x from_y
  lassign $to to_x to_y
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set count [expr {max(0, int(ceil(double($distance) / $::SEGMENT)) - 1)}]
  if {$count % 2 != $inverted} {
    incr count
  }
  for {set i 1} {$i <= $count} {incr i} {
    set share [expr {double($i) / ($count + 1)}]
    set point [list [expr {$from_x + $share * ($to_x - $from_x)}] [expr {$from_y + $share * ($to_y - $from_y)}]]
    set net [gate INV $point ${name}_$i [list $net]]
  }
  return $net
}

# the nearest free spare flop on a cfg_clk leaf, within 50 um
proc synchronizer_flop {point} {
  lassign $point x y
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_[0-9]+_f[0-9]+$} [$inst getName]] && [$inst getName] ni $::eco_used
        && [string match spare_*_low [[[$inst findITerm D] getNet] getName]] && [free_clock $inst] eq "cfg_clk"} {
      lassign [$inst getLocation] inst_x inst_y
      lappend candidates [list [expr {abs($inst_x - $x) + abs($inst_y - $y)}] $inst]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  if {![llength $candidates] || [lindex $candidates 0 0] > [dbu 50.0]} {
    eco_fail "no spare flop on a cfg_clk leaf within 50 um of ([um $x], [um $y])"
  }
  set flop [lindex $candidates 0 1]
  lappend ::eco_used [$flop getName]
  return $flop
}

# Sticky flag on core_clk: set by a written beat whose channel saturated,
# cleared by the core reset and as a layer starts. Each pair of channels is
# ORed beside its registers, and the flop sits between them and the beat's
# valid register. A register's branch to its pair's gate is repeated too: in
# the layout of release 1.1 channels 1 and 2 stand 225 um apart, and their
# flops' own outputs broke the slew limit over that wire.
set saturation_registers {}
for {set channel 0} {$channel < 4} {incr channel} {
  lappend saturation_registers [find_register u_out_arith/g_channel\[$channel\].u_channel/out_sat]
}
set pair_outputs {}
set pair_points {}
foreach {first second} {0 3 1 2} {
  set registers [list [lindex $saturation_registers $first] [lindex $saturation_registers $second]]
  set point [centre $registers]
  set inputs {}
  foreach register $registers index {0 1} {
    lappend inputs [repeat [nearest_copy [inverted_output $register] 0 $point] [centre [list $register]] $point 0 \
      eco_saturated_$first${second}_tap_$index]
  }
  lappend pair_outputs [gate NAND2 $point eco_saturated_$first$second $inputs]
  lappend pair_points $point
}
set valid_register [find_register u_psum_tree/delay_valid\[3\]]
set valid_point [centre [list $valid_register]]
set flag_flop [take_spare SDFH [centre [concat $saturation_registers [list $valid_register]]] core_clk]
set flop_point [centre [list $flag_flop]]

set saturated {}
foreach net $pair_outputs point $pair_points index {0 1} {
  lappend saturated [repeat $net $point $flop_point 0 eco_saturated_repeat_$index]
}
set valid [repeat [nearest_copy [inverted_output $valid_register] 0 $valid_point] $valid_point $flop_point 1 \
  eco_valid_repeat]
set no_set [gate OAI21 $flop_point eco_saturation_set_n [concat $saturated [list $valid]]]

# the flop holds the flag, so its output gives it inverted; the next flag is
# NOT ((NOT flag AND NOT set) OR reset OR layer start)
set flag_low [inverted_output $flag_flop]
set reset_register [find_register u_core_reset/timed_n\[1\]]
set core_reset_high [nearest_copy [inverted_output $reset_register] 0 $flop_point]
set start_register [find_register u_layer_ctl/layer_start]
set start_point [centre [list $start_register]]
set layer_start [repeat [nearest_copy [inverted_output $start_register] 0 $start_point] $start_point $flop_point 1 \
  eco_layer_start]
set flag_kept_n [gate AO22 $flop_point eco_saturation_kept_n \
  [list $flag_low $no_set $core_reset_high $core_reset_high]]
set flag_next [gate NOR2 $flop_point eco_saturation_next [list $flag_kept_n $layer_start]]
connect $flag_flop D $flag_next

# two-flop synchronizer on cfg_clk leaves beside the read data register; the
# second stage gives the flag true
set read_register [find_register u_regs/reg_rdata\[5\]]
set read_point [centre [list $read_register]]
set first_stage [synchronizer_flop $read_point]
set first_point [centre [list $first_stage]]
connect $first_stage D [repeat $flag_low $flop_point $first_point 1 eco_saturation_flag]
set second_stage [synchronizer_flop $first_point]
connect $second_stage D [inverted_output $first_stage]
set flag_synchronized [inverted_output $second_stage]

# The read data register loads its input gated by the access and the reset,
# so the flag enters on the AND side of that AND-OR, in place of the read
# value, which is the one input of that side that no other bit shares.
set read_input [[$read_register findITerm D] getNet]
set driver [$read_input getFirstOutput]
if {$driver eq "NULL" || ![string match AO32* [[[$driver getInst] getMaster] getName]]} {
  eco_fail "the input of [plain_name $read_register] is not driven by an AO32"
}
set read_mux [$driver getInst]
set read_pin {}
foreach pin {A1 A2 A3} {
  if {[llength [[[$read_mux findITerm $pin] getNet] getITerms]] == 2} {
    lappend read_pin $pin
  }
}
if {[llength $read_pin] != 1} {
  eco_fail "[$read_mux getName] has [llength $read_pin] unshared inputs on its AND side"
}
set read_value [[$read_mux findITerm $read_pin] getNet]

# STATUS is offset 0x04, address bits 5 to 2 equal to 0001
set mux_point [centre [list $read_mux]]
set address {}
foreach bit {2 3 4 5} {
  set port [$block findBTerm "reg_addr\[$bit\]"]
  if {$port eq "NULL"} {
    eco_fail "no port reg_addr\[$bit\]"
  }
  lappend address [nearest_copy [$port getNet] 0 $mux_point 0]
}
lassign $address address_2 address_3 address_4 address_5
set not_status_flag [gate NAND2 $mux_point eco_status_flag_n [list $address_2 $flag_synchronized]]
set status_flag [gate NOR4 $mux_point eco_status_flag [list $address_5 $address_4 $address_3 $not_status_flag]]
set read_value_new [gate AO22 $mux_point eco_read_value_5 [list $read_value $read_value $status_flag $status_flag]]
connect $read_mux $read_pin $read_value_new

foreach name $eco_used {
  set inst [$block findInst $name]
  if {![[$inst getMaster] isSequential]} {
    $inst setDoNotTouch 1
  }
}

set markers [route_touched]
check_placement -verbose

write_stepping

make_parasitics extracted
set after [list \
  setup_wns_ps_slow [worst_slack -corner slow -max] \
  hold_wns_ps_fast [worst_slack -corner fast -min] \
  electrical_violations [electrical_violations]]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/reports/electrical.rpt
set changed_setup [eco_paths slow max $eco_dir/reports/changed_setup_slow.rpt]
set changed_hold [eco_paths fast min $eco_dir/reports/changed_hold_fast.rpt]

set gates 0
set flops 0
foreach name $eco_used {
  if {[[[$block findInst $name] getMaster] isSequential]} {
    incr flops
  } else {
    incr gates
  }
}
set figures [list spare_gates $gates spare_flops $flops \
  nets_rewired [llength $eco_touched] nets_created [llength $eco_created] router_markers $markers]
foreach {name value} $before {
  lappend figures before_$name [format %.6g $value]
}
foreach {name value} $after {
  lappend figures after_$name [format %.6g $value]
}
lappend figures changed_setup_ps_slow [format %.1f $changed_setup] changed_hold_ps_fast [format %.1f $changed_hold]
foreach name $eco_used {
  set inst [$block findInst $name]
  lappend figures spare [list $name [[$inst getMaster] getName] [um [lindex [$inst getLocation] 0]] \
    [um [lindex [$inst getLocation] 1]]]
}
write_figures $eco_dir/eco_summary.txt $figures
