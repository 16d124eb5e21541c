read_verilog -formal @WORK@/ptu_in_seq.v @WORK@/ptu_norm.v
read_verilog @ROOT@/rtl/top/ptu_norm_stats.v @ROOT@/rtl/top/ptu_norm_sequencer.v @ROOT@/rtl/top/ptu_rsqrt_seed.v
read_verilog @ROOT@/rtl/common/ptu_fp32_add.v @ROOT@/rtl/common/ptu_fp32_mul.v @ROOT@/rtl/common/ptu_fp32_int8.v
read_verilog @ROOT@/rtl/common/ptu_fp32_lzc.v @ROOT@/rtl/common/ptu_fp32_mul_tree.v @ROOT@/rtl/common/ptu_fp32_square.v
read_verilog @ROOT@/rtl/common/ptu_reset_sync.v @ROOT@/tb/cells.v
read_verilog @ROOT@/tests/mutants/norm_order.v
hierarchy -top norm_order
proc; chformal -lower; flatten; opt_clean
async2sync; opt -fast; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
