read_verilog @RTL@/top/ptu_out_arith.v @RTL@/top/ptu_out_channel.v @RTL@/common/ptu_fp32_mul_tree.v @RTL@/common/ptu_fp32_lzc.v
hierarchy -top ptu_out_arith
proc; flatten; opt_clean
check -assert

# plain registers on core_clk, no other state
select -assert-none t:$ff t:$dffe t:$adff t:$adffe t:$sdff t:$sdffe t:$sdffce t:$aldff t:$aldffe t:$dffsr t:$dffsre %u %u %u %u %u %u %u %u %u %u
select -assert-none t:$dlatch t:$adlatch t:$dlatchsr t:$sr t:$mem t:$mem_v2 t:$memrd t:$memrd_v2 t:$memwr t:$memwr_v2 t:$meminit t:$meminit_v2 t:$fsm %u %u %u %u %u %u %u %u %u %u %u %u
select -assert-none t:$dff %x:+[CLK] t:$dff %d w:core_clk %d
select -assert-none a:init

# registers by the number of registers between them and the outputs
select -set stage4 o:* %ci*:-$dff[D,CLK] t:$dff %i
select -set stage3 @stage4 %x:+[D] @stage4 %d %ci*:-$dff[D,CLK] t:$dff %i
select -set stage2 @stage3 %x:+[D] @stage3 %d %ci*:-$dff[D,CLK] t:$dff %i
select -set stage1 @stage2 %x:+[D] @stage2 %d %ci*:-$dff[D,CLK] t:$dff %i
tee -o @WORK@/stages.txt select -count @stage1
tee -a @WORK@/stages.txt select -count @stage2
tee -a @WORK@/stages.txt select -count @stage3
tee -a @WORK@/stages.txt select -count @stage4

# every register in exactly one stage, inputs only into the first
select -assert-none t:$dff @stage1 @stage2 @stage3 @stage4 %u %u %u %d
select -assert-none @stage1 @stage2 %i @stage1 @stage3 %i @stage1 @stage4 %i @stage2 @stage3 %i @stage2 @stage4 %i @stage3 @stage4 %i %u %u %u %u %u
select -assert-none @stage1 %x:+[D] @stage1 %d %ci*:-$dff[D,CLK] t:$dff %i
select -assert-none o:* %ci*:-$dff[D,CLK] i:* %i
select -assert-none @stage4 %x:+[D] @stage4 %d %ci*:-$dff[D,CLK] i:* %i
select -assert-none @stage3 %x:+[D] @stage3 %d %ci*:-$dff[D,CLK] i:* %i
select -assert-none @stage2 %x:+[D] @stage2 %d %ci*:-$dff[D,CLK] i:* %i
tee -a @WORK@/stages.txt select -count @stage1 %x:+[D] @stage1 %d %ci*:-$dff[D,CLK] i:* %i
