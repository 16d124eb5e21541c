set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat_timing $mode $corner"

proc cannot_run {message} {
  puts "$::label: FAIL, cannot run: $message"
  exit 1
}

if {![info exists ::env(FLAT_OUT)] || ![file isdirectory $::env(FLAT_OUT)]} {
  cannot_run "no folder FLAT_OUT for the reports"
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    cannot_run "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
set sdc constraints/ptu_top_$mode.sdc
if {![file isfile $sdc]} {
  cannot_run "no constraints $sdc"
}

# design
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(FLAT_BLOCK_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design ptu_top

set blocks [get_cells -filter "ref_name == ptu_part" *]
if {[llength $blocks] != 8} {
  cannot_run "[llength $blocks] partition instances in the top's netlist, the plan has 8"
}

# parasitics, before the constraints, which measure the clock tree
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# every driver needs parasitics, or its net is timed as an ideal wire
set annotation $::env(FLAT_OUT)/annotation_${mode}_$corner.txt
report_parasitic_annotation -report_unannotated > $annotation
set text [read [open $annotation]]
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  cannot_run "no count of unannotated drivers in $annotation"
}
# spare gates and unused macro outputs drive nothing, so they need none
set unannotated 0
foreach line [lrange [split $text \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {![llength $driver]} {
    set driver [get_ports -quiet $name]
  }
  if {![llength $driver]} {
    cannot_run "unannotated driver $name is neither pin nor port"
  }
  # the fanout of a pin that no net joins can be its own cell's next output
  # (a full adder's carry feeds its sum), so loads are counted on the net
  set net [get_nets -quiet -of_objects $driver]
  if {![llength $net]} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength $loads] || [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
    incr unannotated
  }
}

# slack everywhere, and on the paths that cross a partition's edge
set boundary {}
foreach block $blocks {
  foreach pin [get_pins -of_objects $block] {
    if {![string match *core_clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}
set setup [worst_slack -max]
set hold [worst_slack -min]
set crossing_setup [get_property [lindex [find_timing_paths -through $boundary -path_delay max] 0] slack]
set crossing_hold [get_property [lindex [find_timing_paths -through $boundary -path_delay min] 0] slack]
set paths $::env(FLAT_OUT)/paths_${mode}_$corner.rpt
report_checks -through $boundary -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $paths
report_checks -through $boundary -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay max -group_path_count 5 -digits 1 >> $paths
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths

# The clock at the registers on both sides of every partition port must lie
# within 5% of the period of their mean, the window of one level's port
# registers, because neither level sees the other's registers.
set period [get_property [get_clocks core_clk] period]
set window [expr {max(0.05 * $period, 30.0)}]
set registers {}
foreach pin $boundary {
  if {[get_property $pin direction] eq "input"} {
    set near [get_fanout -from $pin -endpoints_only]
    set far [get_fanin -to $pin -startpoints_only]
  } else {
    set near [get_fanin -to $pin -startpoints_only]
    set far [get_fanout -from $pin -endpoints_only]
  }
  foreach end [concat $near $far] {
    if {[get_property $end is_port]} {
      continue
    }
    set clock_pin [get_pins -quiet [get_full_name [get_property $end instance]]/CLK]
    if {[llength $clock_pin] && [get_property $clock_pin is_register_clock]} {
      dict set registers [get_full_name $clock_pin] $clock_pin
    }
  }
}
if {![dict size $registers]} {
  cannot_run "no register found at the partition ports"
}
set arrivals {}
dict for {name clock_pin} $registers {
  lappend arrivals [get_property $clock_pin arrival_max]
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {max($latest - $mean, $mean - $earliest)}]

set figure [format "%d loaded drivers without parasitics; setup %.1f ps, hold %.1f ps; across partition ports setup %.1f ps, hold %.1f ps; clock at %d port registers %.1f to %.1f ps, %.1f ps from their mean (window %.0f ps)" \
  $unannotated $setup $hold $crossing_setup $crossing_hold [dict size $registers] $earliest $latest $spread $window]
if {$unannotated || $setup < 0 || $hold < 0 || $spread > $window} {
  puts "$label: MISS $figure"
  exit 1
}
puts "$label: met $figure"
