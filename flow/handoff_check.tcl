source $::env(FLOW_DIR)/common.tcl

set folder $::env(HANDOFF_OUT)
set top $::env(TOP)
set corners {slow typical fast}
set failures 0

proc verdict {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc finish {} {
  if {$::failures} {
    exit 1
  }
  exit 0
}

proc names_of {objects} {
  lsort [lmap object $objects { $object getName }]
}

proc block_libs {corner} {
  lmap lib $::env(EXTRA_LIBS) { string map [list _slow.lib _$corner.lib] $lib }
}

if {$::env(HANDOFF_CHECK) eq "layout"} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
    read_lef $lef
  }

  # abstract
  read_lef $folder/$top.lef
  set master [[ord::get_db] findMaster $top]
  verdict [expr {$master ne "NULL"}] "lef: $top.lef gives the macro $top"
  if {$master eq "NULL"} {
    finish
  }
  verdict [$master isBlock] "lef: $top is of class BLOCK"
  set lef_size [list [$master getWidth] [$master getHeight]]
  set lef_signals {}
  set lef_supplies {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend lef_supplies "[$mterm getName] [$mterm getSigType]"
    } else {
      dict set lef_signals [$mterm getName] [$mterm getIoType]
    }
  }
  verdict [expr {[lsort $lef_supplies] eq {{VDD POWER} {VSS GROUND}}}] \
    "lef: supply pins [join [lsort $lef_supplies] {, }]"

  # layout, against the abstract
  read_def $folder/$top.def
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set die_size [list [$die dx] [$die dy]]
  verdict [expr {$die_size eq $lef_size}] [format "def: die %s x %s um, lef size %s x %s um" \
    [um [lindex $die_size 0]] [um [lindex $die_size 1]] [um [lindex $lef_size 0]] [um [lindex $lef_size 1]]]
  set def_signals {}
  set def_supplies {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      lappend def_supplies "[$bterm getName] [$bterm getSigType]"
    } else {
      dict set def_signals [$bterm getName] [$bterm getIoType]
    }
  }
  verdict [expr {[lsort -stride 2 $def_signals] eq [lsort -stride 2 $lef_signals]}] \
    "def: [dict size $def_signals] signal pins with the names and directions of the lef's [dict size $lef_signals]"
  verdict [expr {[lsort $def_supplies] eq [lsort $lef_supplies]}] "def: supply pins as in the lef"
  set unplaced 0
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      incr unplaced
    }
  }
  set instances [llength [$block getInsts]]
  verdict [expr {$instances > 0 && $unplaced == 0}] "def: $instances instances read back, $unplaced unplaced"

  # Liberty of each corner, against the abstract's signal pins
  define_corners {*}$corners
  foreach corner $corners {
    set file $folder/${top}_$corner.lib
    if {[catch {read_liberty -corner $corner $file} message]} {
      verdict 0 "liberty: $file does not read: $message"
      continue
    }
    set cell [get_lib_cells -quiet ${top}_$corner/$top]
    verdict [expr {[llength $cell] == 1}] "liberty: ${top}_$corner.lib gives the cell $top"
    if {[llength $cell] != 1} {
      continue
    }
    set pins {}
    foreach pin [get_lib_pins -of_objects $cell] {
      dict set pins [get_name $pin] [get_property $pin direction]
    }
    set missing {}
    set directions {}
    dict for {name io} $lef_signals {
      if {![dict exists $pins $name]} {
        lappend missing $name
      } elseif {[string tolower $io] ne [dict get $pins $name]} {
        lappend directions $name
      }
    }
    verdict [expr {![llength $missing] && ![llength $directions] && [dict size $pins] == [dict size $lef_signals]}] \
      "liberty: $corner cell has [dict size $pins] pins for the lef's [dict size $lef_signals]\
       ([llength $missing] missing, [llength $directions] with another direction)"
  }
  finish
}

# timing: the netlist linked at every corner, the parasitics read back on it and
# the mode's constraints read on the result
set mode $::env(HANDOFF_MODE)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS) [block_libs $corner]] {
    read_liberty -corner $corner $lib
  }
}
read_verilog $folder/$top.v
verdict [link_design -no_black_boxes $top] "netlist: $top.v links with no cell missing from the libraries"

foreach corner $corners {
  read_spef -corner $corner $folder/${top}_$corner.spef
}
# Outputs left open, such as those of spare cells, drive no load and have no
# wire, so only drivers of a net with loads must have parasitics.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set open 0
set missing {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  set loads 0
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] && $net ne "NULL"} {
      set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
      incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
  } else {
    set loads 1
  }
  if {$loads} {
    lappend missing $name
  } else {
    incr open
  }
}
set counted [regexp {Found (\d+) unannotated} $annotation -> unannotated]
set partial [expr {[regexp {Found (\d+) partially} $annotation -> partial] ? $partial : -1}]
verdict [expr {$counted && $partial == 0 && ![llength $missing] && $open == $unannotated}] \
  "spef: every driver of a net in $top.v has parasitics ($open open outputs without a load,\
   [llength $missing] drivers without parasitics[expr {[llength $missing] ? ", first [lindex $missing 0]" : ""}],\
   $partial in part)"

set ::clock_tree_built 1
if {[catch {read_checked_sdc $folder/${top}_$mode.sdc} message]} {
  verdict 0 "sdc: ${top}_$mode.sdc: $message"
  finish
}
verdict 1 "sdc: ${top}_$mode.sdc reads on the netlist, every object it names is found"
# An input that the logic leaves unread (the register port's two low address
# bits) counts as an unconstrained endpoint and is let through.
set checks {-unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks}
set report $::build_dir/check_setup_$mode.rpt
check_setup -verbose {*}$checks > $report
set section ""
set unread {}
set other {}
foreach line [split [read [open $report]] \n] {
  if {[regexp {^Warning: .* (unconstrained endpoints?)\.$} $line -> section]} {
    continue
  }
  if {[string match Warning* $line]} {
    set section other
    lappend other [string trim $line]
    continue
  }
  set name [string trim $line]
  if {$name eq ""} {
    continue
  }
  set port [get_ports -quiet $name]
  if {[string match unconstrained* $section] && [llength $port] && [get_property $port direction] eq "input"
      && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port] -filter "direction == input"]]} {
    lappend unread $name
  } else {
    lappend other $name
  }
}
verdict [expr {![llength $other]}] \
  "sdc: ${top}_$mode.sdc leaves no endpoint unconstrained and no register unclocked\
   ([llength $other] findings, unread inputs: [expr {[llength $unread] ? [join $unread {, }] : {none}}])"
foreach corner $corners {
  puts [format "INFO %s %s setup %.1f ps, hold %.1f ps" $mode $corner \
    [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]]
}
finish
