read_slang --top up_read_control @ROOT@/tests/mutants/up_read_control.sv @ROOT@/tests/mutants/up_read_window.v @FORMAL@/part/*.v @FORMAL@/common/*.v @ROOT@/models/fakeram_256x128.v @ROOT@/models/fakeram_256x64.v @ROOT@/models/fakeram7_64x256.v
hierarchy -top up_read_control
proc; chformal -lower; flatten
select -assert-none t:$dlatch t:$adff t:$aldff t:$dffsr
setattr -unset keep; setattr -mod -unset keep; opt_clean
memory_map; opt_clean
setundef -init -zero
dffunmap
select -assert-none t:$dff w:core_clk %x:+[CLK] %d
opt -fast
setundef -init -zero
techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
