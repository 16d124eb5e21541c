read_slang --top ptu_part --blackboxed-module ptu_clock_gate --blackboxed-module ptu_sram_256x128 --blackboxed-module ptu_sram_256x64 --blackboxed-module ptu_sram_64x256 @ROOT@/rtl/common/ptu_clock_gate.v @ROOT@/rtl/common/ptu_sram_256x128.v @ROOT@/rtl/common/ptu_sram_256x64.v @ROOT@/rtl/common/ptu_sram_64x256.v @ROOT@/models/ICGx1_ASAP7_75t_R.v @ROOT@/models/fakeram_256x128.v @ROOT@/models/fakeram_256x64.v @ROOT@/models/fakeram7_64x256.v @ROOT@/rtl/part/ptu_carry_save_multiplier.v @ROOT@/rtl/part/ptu_hidden_writer.v @ROOT@/rtl/part/ptu_mac_group.v @ROOT@/rtl/part/ptu_mac_lane.v @ROOT@/rtl/part/ptu_part.v @ROOT@/rtl/part/ptu_requant.v @ROOT@/rtl/part/ptu_silu_rom.v @WORK@/ptu_slot_control.v @ROOT@/rtl/part/ptu_weight_loader.v
hierarchy -top ptu_part
proc; flatten; opt_clean
select -assert-count 2 t:ptu_sram_256x64
select -set hidden_control t:ptu_sram_256x64 %x:+[clk,ce,we,wdata] w:* %i
delete t:ptu_sram_256x64
select -set first_cone w:first %co*
tee -o @WORK@/first_cone.txt select -list @first_cone t:$dff %i
select -assert-none @first_cone o:* %i
select -assert-none @first_cone @hidden_control %i
select -assert-none @first_cone t:ptu_* %i
select -assert-none @first_cone t:$mem* %i
