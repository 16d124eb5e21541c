read_verilog -formal @WRAPPER@
read_verilog @DESIGN@ @ROOT@/rtl/common/ptu_clock_gate.v @CELL@
hierarchy -top @TOP@
proc; flatten; opt_clean
select -assert-count @GATES@ t:$dlatch
clk2fflogic; opt_clean
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
