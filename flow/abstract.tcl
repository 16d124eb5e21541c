source $::env(FLOW_DIR)/common.tcl

# one corner a session, since a view written with several corners loaded
# takes the slow clock-to-output at every corner
set corner $::env(VIEW_CORNER)

# The views are timed without the ports' driving cells, which the parent's own
# drivers replace; a driving cell on the clock port would otherwise enter
# every arc. The constraints are read from copies without those lines.

# the placed stage gives early views for a parent that is checked before the level is routed
set stage final
if {[info exists ::env(VIEW_STAGE)]} {
  set stage $::env(VIEW_STAGE)
}
set views $build_dir/abstract
if {$stage eq "placed"} {
  set views $build_dir/abstract_placed
}

set copies $views/constraints
file mkdir $copies
foreach file $::env(SDC_FILES) {
  set text [read [open $file]]
  set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
  set out [open $copies/[file tail $file] w]
  puts $out [join $kept \n]
  close $out
}

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
if {$stage eq "placed"} {
  read_db $build_dir/7_place.odb
  read_checked_sdc $copies/[file tail $::env(SDC)]
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
} else {
  read_db $build_dir/11_final.odb
  source $::env(PLATFORM_DIR)/setRC.tcl

  # the port budgets' reference register is picked on the extracted wires
  read_checked_sdc $copies/[file tail $::env(SDC)]
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
  set ::clock_tree_built 1
  read_checked_sdc $copies/[file tail $::env(SDC)]
  set_propagated_clock [all_clocks]
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
}

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$::env(TOP).lef
}
write_timing_model -library_name $::env(TOP)_$corner -cell_name $::env(TOP) $views/$::env(TOP)_$corner.lib
