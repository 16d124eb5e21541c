read_slang --top first_layer --blackboxed-module DFFASRHQNx1_ASAP7_75t_R --blackboxed-module ptu_clock_gate @ROOT@/tb/cells.v @ROOT@/rtl/common/ptu_clock_gate.v @ROOT@/models/ICGx1_ASAP7_75t_R.v @ROOT@/rtl/common/ptu_reset_sync.v @ROOT@/rtl/common/ptu_sync2.v @WORK@/ptu_layer_ctl.v @ROOT@/rtl/top/ptu_slot_sched.v @ROOT@/rtl/top/ptu_res_store.v @ROOT@/tests/mutants/first_layer.v
read_verilog -overwrite @ROOT@/tb/cells.v
hierarchy -top first_layer
proc; chformal -lower; flatten
setundef -init -zero
select -assert-none t:$assert t:$assume %u %ci* t:ptu_clock_gate %i
select -set cone t:$assert t:$assume %u %ci*
delete t:* @cone %d
delete t:ptu_clock_gate
setundef -undriven -expose; opt_clean
async2sync; opt -fast; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
