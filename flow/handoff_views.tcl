source $::env(FLOW_DIR)/common.tcl

set corner $::env(VIEW_CORNER)
set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)
set top $::env(TOP)

# The views are timed without the ports' driving cells, which the parent's own
# drivers replace; a driving cell on the clock port would otherwise enter
# every arc.
set copies $build_dir/constraints
file mkdir $copies
foreach file $::env(SDC_FILES) {
  set text [read [open $file]]
  set kept [lsearch -all -inline -not -regexp [split $text \n] {^\s*set_driving_cell\s}]
  set copy [open $copies/[file tail $file] w]
  puts $copy [join $kept \n]
  close $copy
}
set constraints $copies/[file tail $::env(SDC)]

# kit, memories and the hardened blocks at this corner alone
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
set block_libs {}
foreach lib $::env(EXTRA_LIBS) {
  lappend block_libs [string map [list _slow.lib _$corner.lib] $lib]
}
foreach lib [concat $::env([string toupper $corner]_LIB_FILES) $::env(MACRO_LIBS) $block_libs] {
  read_liberty $lib
}
read_db $source/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# the port budgets' reference register is picked on the extracted wires
read_checked_sdc $constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_checked_sdc $constraints
set_propagated_clock [all_clocks]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
