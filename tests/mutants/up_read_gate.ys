read_verilog -formal @ROOT@/tests/mutants/up_read_gate.v
read_verilog @ROOT@/rtl/common/ptu_clock_gate.v @CELL@
hierarchy -top up_read_gate
proc; flatten; opt_clean
select -assert-count 1 t:$dlatch
clk2fflogic; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
