read_verilog @ROOT@/tests/mutants/memory_read_cone.v @ROOT@/rtl/common/ptu_sram_256x128.v @ROOT@/models/fakeram_256x128.v
hierarchy -top memory_read_cone -chparam READ_ALWAYS 0
proc; flatten; memory -nomap; opt_clean
rename memory_read_cone gold
design -stash gold
read_verilog @ROOT@/tests/mutants/memory_read_cone.v @ROOT@/rtl/common/ptu_sram_256x128.v @ROOT@/models/fakeram_256x128.v
hierarchy -top memory_read_cone -chparam READ_ALWAYS 1
proc; flatten; memory -nomap; opt_clean
rename memory_read_cone gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
miter -equiv -flatten gold gate miter
hierarchy -top miter
memory_map; opt -fast
setundef -init -zero
dffunmap; techmap; opt -fast; dffunmap; aigmap; opt_clean
write_aiger -zinit @AIG@
