read_verilog -lib @RTL@/part/ptu_part.v @RTL@/top/ptu_regs.v @RTL@/common/ptu_clock_gate.v
read_verilog @RTL@/common/ptu_reset_sync.v @RTL@/common/ptu_sync2.v
read_verilog @RTL@/common/ptu_fp32_add.v @RTL@/common/ptu_fp32_mul.v @RTL@/common/ptu_fp32_int8.v
read_verilog @RTL@/common/ptu_fp32_lzc.v @RTL@/common/ptu_fp32_mul_tree.v @RTL@/common/ptu_fp32_square.v
read_verilog @RTL@/top/ptu_top.v @RTL@/top/ptu_wt_dist.v @RTL@/top/ptu_in_seq.v @RTL@/top/ptu_layer_ctl.v
read_verilog @RTL@/top/ptu_norm.v @RTL@/top/ptu_norm_stats.v @RTL@/top/ptu_norm_sequencer.v @RTL@/top/ptu_rsqrt_seed.v
read_verilog @RTL@/top/ptu_tok_store.v @RTL@/top/ptu_slot_sched.v @RTL@/top/ptu_row.v @RTL@/top/ptu_psum_tree.v
read_verilog @RTL@/top/ptu_out_arith.v @RTL@/top/ptu_out_channel.v @RTL@/top/ptu_res_store.v
read_verilog @ROOT@/tb/cells.v
hierarchy -top ptu_top
proc; flatten; opt_clean
select -set cone w:u_in_seq.run w:layer_start %ci*:-ptu_part,ptu_regs,ptu_clock_gate
tee -q -o @WORK@/cone_cells.txt select -list @cone w:* %i %ci1 t:ptu_part t:ptu_regs %u t:ptu_clock_gate %u %i
tee -q -o @WORK@/cone_inputs.txt select -list @cone i:* %i
tee -q -o @WORK@/cone_clocks.txt select -list @cone c:* %i %x:+[CLK] @cone %i w:* %i
