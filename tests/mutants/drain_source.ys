read_verilog -lib @ROOT@/rtl/common/ptu_sram_256x128.v @ROOT@/rtl/common/ptu_sram_256x64.v @ROOT@/rtl/common/ptu_sram_64x256.v
read_verilog -lib @ROOT@/rtl/common/ptu_clock_gate.v
read_verilog @ROOT@/rtl/part/ptu_carry_save_multiplier.v @ROOT@/rtl/part/ptu_hidden_writer.v @ROOT@/rtl/part/ptu_mac_group.v
read_verilog @ROOT@/rtl/part/ptu_mac_lane.v @ROOT@/rtl/part/ptu_part.v @ROOT@/rtl/part/ptu_requant.v @ROOT@/rtl/part/ptu_silu_rom.v
read_verilog @ROOT@/rtl/part/ptu_slot_control.v @ROOT@/rtl/part/ptu_weight_loader.v
read_verilog @ROOT@/rtl/top/ptu_slot_sched.v @ROOT@/rtl/top/ptu_row.v
read_verilog @ROOT@/rtl/common/ptu_reset_sync.v @ROOT@/tb/cells.v
read_verilog -formal @ROOT@/tests/mutants/drain_source.v
hierarchy -top drain_source
proc; chformal -lower; flatten
delete t:ptu_sram_256x128 t:ptu_sram_256x64 t:ptu_sram_64x256 t:ptu_clock_gate
setundef -undriven -expose; opt_clean
memory_map; async2sync; opt -fast; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
