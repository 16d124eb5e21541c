read_verilog @GOLD@/top/ptu_out_arith.v @GOLD@/top/ptu_out_channel.v @GOLD@/common/ptu_fp32_mul_tree.v @GOLD@/common/ptu_fp32_lzc.v
hierarchy -top ptu_out_arith
proc; flatten; opt_clean
rename ptu_out_arith gold
design -stash gold
read_verilog @GATE@/top/ptu_out_arith.v @GATE@/top/ptu_out_channel.v @GATE@/common/ptu_fp32_mul_tree.v @GATE@/common/ptu_fp32_lzc.v
hierarchy -top ptu_out_arith
proc; flatten; opt_clean
rename ptu_out_arith gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
opt -fast
sat -verify -tempinduct -prove trigger 0 -set-init-zero -maxsteps 12 -show-ports miter
