create_clock -name core_clk -period 1000 [get_ports core_clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk cfg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk cfg_clk}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode holds the scan enable low
set_case_analysis 0 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk cfg_clk}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# At most 64 loads on a net. The kit's Liberty sets no fanout limit, and its
# tables for the smallest drivers end at 46 fF: 64 inputs of about 0.5 fF take
# 32 fF of that, and leave the rest to the wire. The lane broadcasts, the reset
# and the scan enable are built as buffer trees within it.
set_max_fanout 64 [current_design]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

# pair stream, west edge
set pair_inputs [get_ports {pair_in_valid pair_in_data[*] pair_in_pass[*] pair_in_last pair_out_ready}]
set pair_outputs [get_ports {pair_in_ready pair_out_valid pair_out_data[*] pair_out_last}]
set_input_delay {*}$core_outside -max 350 $pair_inputs
set_input_delay {*}$core_outside -min 0 $pair_inputs
set_output_delay {*}$core_outside -max 350 $pair_outputs
set_output_delay {*}$core_outside -min 0 $pair_outputs

# weight stream, north edge
set weight_inputs [get_ports {wt_valid wt_data[*] wt_last}]
set weight_outputs [get_ports wt_ready]
set_input_delay {*}$core_outside -max 550 $weight_inputs
set_input_delay {*}$core_outside -min 0 $weight_inputs
set_output_delay {*}$core_outside -max 550 $weight_outputs
set_output_delay {*}$core_outside -min 0 $weight_outputs
# wt_ready is low while the core reset's timed stage holds, which releases two edges after the asynchronous
# stage, so a release of the asynchronous stage cannot change wt_ready before the second edge after it (proved
# in tests/formal). Its path to the pin takes two cycles, and hold stays on the launching edge.
set_multicycle_path 2 -setup -from [get_cells u_core_reset/u_second] -to $weight_outputs
set_multicycle_path 1 -hold -from [get_cells u_core_reset/u_second] -to $weight_outputs

# register port on cfg_clk
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$cfg_outside -max 5000 $register_inputs
set_input_delay {*}$cfg_outside -min 0 $register_inputs
set_output_delay {*}$cfg_outside -max 5000 $register_outputs
set_output_delay {*}$cfg_outside -min 0 $register_outputs

# scan chains, the last one on cfg_clk
set cfg_chain 36
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < $cfg_chain} {incr chain} {
  lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set cfg_scan_input [get_ports "scan_in\[$cfg_chain\]"]
set cfg_scan_output [get_ports "scan_out\[$cfg_chain\]"]
set_input_delay {*}$core_outside -max 350 $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max 350 $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs
set_input_delay {*}$cfg_outside -max 350 $cfg_scan_input
set_input_delay {*}$cfg_outside -min 0 $cfg_scan_input
set_output_delay {*}$cfg_outside -max 350 $cfg_scan_output
set_output_delay {*}$cfg_outside -min 0 $cfg_scan_output

# resets
# core_rst_n is asynchronous and reaches only the set and clear pins of its synchronizer, which are bounded to
# one core_clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_ports core_rst_n]
# The synchronizer decides the release edge, so the pin has no hold relation to core_clk.
set_false_path -hold -from [get_ports core_rst_n]
# cfg_rst_n is asynchronous in the same way. It takes the same bound, which keeps its wire short.
set_max_delay -ignore_clock_latency 1000 -from [get_ports cfg_rst_n]
# The synchronizer decides the release edge, so the pin has no hold relation to cfg_clk.
set_false_path -hold -from [get_ports cfg_rst_n]

# register block to core
# The commit request enters core_clk through a two-flop synchronizer, and so does the asynchronous stage of the
# register reset that withdraws it. The staged values settle at least one cfg_clk period before the request
# rises and are captured only after it has passed the synchronizer, so a bound of one core_clk period leaves
# them stable at the capture. Clock latency is ignored because the two clocks have no phase relation.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks cfg_clk] -to [get_clocks core_clk]
# A synchronizer or a qualified capture has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]

# core to register block
# The acknowledge and the STATUS levels enter cfg_clk through two-flop synchronizers. They are bounded to one
# core_clk period, so a change reaches the first stage well within one cfg_clk period.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks core_clk] -to [get_clocks cfg_clk]
# A synchronizer has no hold relation to the launching clock.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]
