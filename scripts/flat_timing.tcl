set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set label "flat_timing $mode $corner"

proc cannot_run {message} {
  puts "$::label: FAIL, cannot run: $message"
  exit 1
}

set step [expr {[info exists ::env(FLAT_STEP)] ? $::env(FLAT_STEP) : ""}]
if {$step ni {reference check}} {
  cannot_run "FLAT_STEP is '$step', not reference or check"
}

if {![info exists ::env(FLAT_OUT)] || ![file isdirectory $::env(FLAT_OUT)]} {
  cannot_run "no folder FLAT_OUT for the reports"
}
foreach name {FLAT_TOP_NETLIST FLAT_TOP_SPEF FLAT_BLOCK_NETLIST FLAT_BLOCK_SPEF} {
  if {![info exists ::env($name)] || ![file isfile $::env($name)]} {
    cannot_run "no file for $name ([expr {[info exists ::env($name)] ? $::env($name) : {unset}}])"
  }
}
if {![info exists ::env(FLAT_SDC)]} {
  cannot_run "no path FLAT_SDC for the constraints with the top's own reference pins"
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
set partitions [lmap block $blocks {get_full_name $block}]

proc partition_of {name} {
  set head [lindex [split $name /] 0]
  expr {$head in $::partitions ? $head : ""}
}

# The top's sign-off sees the partitions as macros, so its ports count from the
# register nearest the mean clock arrival of the top's own registers. In the flat
# design the SDC's mean would take in the partitions' registers as well, so the
# reference is chosen again here over the registers outside the partitions.
proc top_reference {clock} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    if {[partition_of [get_full_name $pin]] ne ""} {
      continue
    }
    dict set arrivals $pin [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
  }
  if {![dict size $arrivals]} {
    cannot_run "no register of $clock outside the partitions"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set ranked [lmap {pin arrival} $arrivals {list [expr {abs($arrival - $mean)}] [get_full_name $pin]}]
  set nearest [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 1]
  return [list $nearest $mean [dict size $arrivals]]
}

# parasitics, before the constraints, which measure the clock tree
read_spef $::env(FLAT_TOP_SPEF)
foreach block $blocks {
  read_spef -path [get_full_name $block] $::env(FLAT_BLOCK_SPEF)
}

# first session: the constraints as read, with each reference pin moved to the
# top's own register
set reference_pattern {-clock \[get_clocks \{([^\}]+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]}
if {$step eq "reference"} {
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  set as_read [file rootname $::env(FLAT_SDC)]_as_read.sdc
  write_sdc -digits 4 $as_read
  set file [open $as_read]
  set lines [split [read $file] \n]
  close $file

  set chosen {}
  set moved {}
  foreach line $lines {
    if {[regexp -- $reference_pattern $line -> clock pin]} {
      if {![dict exists $chosen $clock]} {
        dict set chosen $clock [top_reference $clock]
      }
      set nearest [lindex [dict get $chosen $clock] 0]
      set line [string map [list "-reference_pin \[get_pins \{$pin\}\]" "-reference_pin \[get_pins \{$nearest\}\]"] $line]
    }
    lappend moved $line
  }
  if {![dict exists $chosen core_clk]} {
    cannot_run "$sdc gives no core_clk port a reference pin, so no budget counts from a mean clock arrival"
  }
  set file [open $::env(FLAT_SDC) w]
  puts -nonewline $file [join $moved \n]
  close $file
  dict for {clock reference} $chosen {
    lassign $reference nearest mean count
    puts [format "%s: %s ports against %s, nearest the mean %.1f ps of %d top registers" $label $clock $nearest $mean $count]
  }
  exit 0
}

# second session: every reference pin must be the one that the top's own
# registers give in this session
if {![file isfile $::env(FLAT_SDC)]} {
  cannot_run "no constraints $::env(FLAT_SDC) from the first session"
}
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
  cannot_run "$::env(FLAT_SDC) not read: $message"
}
set_propagated_clock [all_clocks]
set file [open $::env(FLAT_SDC)]
set referenced {}
foreach line [split [read $file] \n] {
  if {[regexp -- $reference_pattern $line -> clock pin]} {
    dict set referenced $clock $pin 1
  }
}
close $file
if {![dict exists $referenced core_clk]} {
  cannot_run "$::env(FLAT_SDC) gives no core_clk port a reference pin"
}
set references {}
dict for {clock pins} $referenced {
  lassign [top_reference $clock] nearest mean count
  foreach pin [dict keys $pins] {
    set found [get_pins -quiet $pin]
    if {[llength $found] != 1} {
      cannot_run "reference pin $pin of $clock not found in the design"
    }
    if {[get_full_name $found] ne $nearest} {
      cannot_run "reference pin $pin of $clock is not $nearest, the top register nearest the mean of the top's own"
    }
  }
  set pin [get_pins $nearest]
  lappend references [format "%s ports against %s (mean of %d top registers %.1f ps, pin %.1f to %.1f ps)" \
    $clock $nearest $count $mean [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
}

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
set own {}
dict for {name clock_pin} $registers {
  set arrival [get_property $clock_pin arrival_max]
  lappend arrivals $arrival
  set partition [partition_of $name]
  if {$partition ne ""} {
    dict lappend own $partition $arrival
  }
}
set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set earliest [tcl::mathfunc::min {*}$arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
set spread [expr {max($latest - $mean, $mean - $earliest)}]

# each partition's side alone, for information
if {[dict size $own] != [llength $blocks]} {
  cannot_run "port registers found in [dict size $own] of [llength $blocks] partitions"
}
set own_spreads {}
dict for {partition values} $own {
  set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  lappend own_spreads [expr {max([tcl::mathfunc::max {*}$values] - $own_mean, $own_mean - [tcl::mathfunc::min {*}$values])}]
}

set figure [format "%d loaded drivers without parasitics; %s; setup %.1f ps, hold %.1f ps; across partition ports setup %.1f ps, hold %.1f ps; clock at %d port registers %.1f to %.1f ps, %.1f ps from their mean (window %.0f ps), each partition's side alone %.1f to %.1f ps from its own mean" \
  $unannotated [join $references {, }] $setup $hold $crossing_setup $crossing_hold [dict size $registers] $earliest $latest $spread $window \
  [tcl::mathfunc::min {*}$own_spreads] [tcl::mathfunc::max {*}$own_spreads]]
if {$unannotated || $setup < 0 || $hold < 0 || $spread > $window} {
  puts "$label: MISS $figure"
  exit 1
}
puts "$label: met $figure"
