source $::env(FLOW_DIR)/common.tcl

set source $::env(HANDOFF_SOURCE)
set out $::env(HANDOFF_OUT)
set top $::env(TOP)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(MACRO_LEFS) $::env(EXTRA_LEFS)] {
  read_lef $lef
}
read_db $source/final.odb

# both netlists leave out filler and taps, as the flow's own netlist does
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out/$top.v
write_verilog -include_pwr_gnd -remove_cells $physical $out/${top}_pg.v

# The kit has one set of extraction rules, so the three corners' files are
# written from one extraction and carry the same values.
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
foreach corner {slow typical fast} {
  write_spef $out/${top}_$corner.spef
}
