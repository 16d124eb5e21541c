# the flow's slack at each endpoint against the sign-off's, on the same layout
source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set stage 11_final
if {[info exists ::env(CORRELATION_STAGE)]} {
  set stage $::env(CORRELATION_STAGE)
}
set timing $::env(SIGNOFF_TIMING)
set out $::env(CORRELATION_OUT)

set ::clock_tree_built 1
load_corners $stage extracted

# With CORRELATION_SPEF, a folder of the sign-off's parasitics (SS.spef and FF.spef), those replace the
# flow's extraction after the budgets are read, so that what is left of a difference is not the extraction's.
if {[info exists ::env(CORRELATION_SPEF)]} {
  foreach {corner file} {slow SS.spef fast FF.spef} {
    set path $::env(CORRELATION_SPEF)/$file
    if {![file exists $path]} {
      flow_fail "no sign-off parasitics $path"
    }
    read_spef -corner $corner $path
  }
}

# endpoint classes by the kinds of start and end
proc endpoint_class {start end} {
  set from reg
  set to reg
  if {[llength [get_ports -quiet $start]]} {
    set from port
  } elseif {[string match u_part*/* $start]} {
    set from partition
  }
  if {[llength [get_ports -quiet $end]]} {
    set to port
  } elseif {[string match u_part*/* $end]} {
    set to partition
  }
  return "$from-$to"
}

set report [open $out w]
# differences are the flow's slack less the sign-off's; the near ends are
# those within 50 ps of failing at the sign-off, and p99 is the optimism of the
# flow that 99% of them stay under
puts $report [format "%-6s %-4s %-16s %6s %8s %8s %7s %7s %6s %7s" corner check class ends worst_fl worst_so mean max near p99_near]
foreach {corner min_max property} {SS max slack_max FF min slack_min} {
  set file $timing/func/$corner/sta.tsv
  if {![file exists $file]} {
    flow_fail "no sign-off timing table $file"
  }
  set figures {}
  set unread 0
  foreach line [split [read [open $file]] \n] {
    set fields [split $line \t]
    if {[lindex $fields 0] ne "slack" || [lindex $fields 1] ne $min_max} {
      continue
    }
    lassign [lrange $fields 2 end] check group signoff end start
    if {$check ni {setup hold}} {
      continue
    }
    set pins [get_pins -quiet $end]
    if {![llength $pins]} {
      set pins [get_ports -quiet $end]
    }
    if {![llength $pins]} {
      incr unread
      continue
    }
    set flow [get_property [lindex $pins 0] $property]
    if {$flow eq "" || $flow eq "INF"} {
      incr unread
      continue
    }
    set class [endpoint_class $start $end]
    dict lappend figures $class [list [expr {$flow}] [expr {1000.0 * $signoff}]]
  }
  if {$unread} {
    flow_fail "$unread endpoints of $file have no slack in the flow"
  }
  dict for {class pairs} $figures {
    set worst_flow inf
    set worst_signoff inf
    set sum 0.0
    set max_diff 0.0
    set near {}
    foreach pair $pairs {
      lassign $pair flow signoff
      set worst_flow [expr {min($worst_flow, $flow)}]
      set worst_signoff [expr {min($worst_signoff, $signoff)}]
      set diff [expr {$flow - $signoff}]
      set sum [expr {$sum + $diff}]
      if {abs($diff) > abs($max_diff)} {
        set max_diff $diff
      }
      if {$signoff < 50.0} {
        lappend near $diff
      }
    }
    set p99 -
    if {[llength $near]} {
      set sorted [lsort -real $near]
      set p99 [format %.1f [lindex $sorted [expr {min([llength $sorted] - 1, int(ceil(0.99 * [llength $sorted])) - 1)}]]]
    }
    puts $report [format "%-6s %-4s %-16s %6d %8.1f %8.1f %7.1f %7.1f %6d %7s" $corner $min_max $class \
      [llength $pairs] $worst_flow $worst_signoff [expr {$sum / [llength $pairs]}] $max_diff [llength $near] $p99]
  }
}
close $report
puts [read [open $out]]

# CORRELATION_PATH names an end pin whose worst hold path at the fast corner is printed with its clock paths
if {[info exists ::env(CORRELATION_PATH)]} {
  set pins [get_pins -quiet $::env(CORRELATION_PATH)]
  if {![llength $pins]} {
    flow_fail "no pin $::env(CORRELATION_PATH)"
  }
  report_checks -path_delay min -corner fast -to $pins -format full_clock_expanded -digits 1
}
