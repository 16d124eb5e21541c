source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_corners 10_eco

filler_placement $FILL_CELLS
check_placement -verbose
connect_supplies
check_supplies

# The files that leave the flow are written before extraction, which drops
# the router's patches. The netlist carries no filler or tap cells.
save_stage 11_final
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog -remove_cells [concat $FILL_CELLS $::env(TAP_CELL_NAME)] $build_dir/final.v

read_budgets extracted
report_corners final

# threshold flavours: the specification caps the share of SLVT cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
write_summary final slvt_share_pct [format %.1f [expr {100.0 * $slvt / $cells}]]
