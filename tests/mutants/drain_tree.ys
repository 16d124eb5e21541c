read_verilog @ROOT@/rtl/top/ptu_psum_tree.v @WORK@/ptu_psum_tree_mutant.v
read_verilog -formal @ROOT@/tests/mutants/drain_tree.v
hierarchy -top drain_tree
proc; chformal -lower; flatten; opt_clean
memory_map; opt -fast; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
