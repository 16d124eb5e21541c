read_slang --top first_schedule --blackboxed-module DFFASRHQNx1_ASAP7_75t_R --blackboxed-module ptu_clock_gate --blackboxed-module ptu_sram_256x128 --blackboxed-module ptu_sram_256x64 --blackboxed-module ptu_sram_64x256 @ROOT@/tb/cells.v @ROOT@/rtl/common/ptu_clock_gate.v @ROOT@/rtl/common/ptu_sram_256x128.v @ROOT@/rtl/common/ptu_sram_256x64.v @ROOT@/rtl/common/ptu_sram_64x256.v @ROOT@/models/ICGx1_ASAP7_75t_R.v @ROOT@/models/fakeram_256x128.v @ROOT@/models/fakeram_256x64.v @ROOT@/models/fakeram7_64x256.v @ROOT@/rtl/part/ptu_carry_save_multiplier.v @ROOT@/rtl/part/ptu_hidden_writer.v @ROOT@/rtl/part/ptu_mac_group.v @ROOT@/rtl/part/ptu_mac_lane.v @ROOT@/rtl/part/ptu_part.v @ROOT@/rtl/part/ptu_requant.v @ROOT@/rtl/part/ptu_silu_rom.v @ROOT@/rtl/part/ptu_slot_control.v @ROOT@/rtl/part/ptu_weight_loader.v @WORK@/ptu_slot_sched.v @ROOT@/rtl/top/ptu_row.v @ROOT@/rtl/common/ptu_reset_sync.v @ROOT@/tests/mutants/first_rule.v @ROOT@/tests/mutants/first_schedule.v
read_verilog -overwrite @ROOT@/tb/cells.v
hierarchy -top first_schedule
proc; chformal -lower; flatten
setundef -init -zero
select -assert-none t:$assert t:$assume %u %ci* t:ptu_clock_gate %i
select -set cone t:$assert t:$assume %u %ci*
delete t:* @cone %d
delete t:ptu_sram_256x128 t:ptu_sram_256x64 t:ptu_sram_64x256 t:ptu_clock_gate
setundef -undriven -expose; opt_clean
memory_map; async2sync; opt -fast; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
