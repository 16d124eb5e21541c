source $::env(FLOW_DIR)/common.tcl

set mode $::env(HANDOFF_MODE)
set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)
set top $::env(TOP)
set constraints [lsearch -inline -glob $::env(SDC_FILES) */${top}_$mode.sdc]
if {$constraints eq ""} {
  flow_fail "no constraints of mode $mode among $::env(SDC_FILES)"
}

# slow corner, as the setup budgets are judged there
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
foreach lib [concat $::env(SLOW_LIB_FILES) $::env(MACRO_LIBS) $::env(EXTRA_LIBS)] {
  read_liberty $lib
}
read_db $source/final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# The constraints name their port budgets from the register nearest the
# clock tree's mean arrival, picked on the extracted wires. The written file
# holds that register by name, so it reads without the helper that picks it.
read_checked_sdc $constraints
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
read_checked_sdc $constraints
set_propagated_clock [all_clocks]

write_sdc -no_timestamp -digits 4 $out/${top}_$mode.sdc
