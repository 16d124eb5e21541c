create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros come with a typical view only, so their delays take a 10% derate each way.
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# shift mode holds the scan enable high
set_case_analysis 1 [get_ports scan_en]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports core_clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]

# At most 64 loads on a net. The kit's Liberty sets no fanout limit, and its
# tables for the smallest drivers end at 46 fF: 64 inputs of about 0.5 fF take
# 32 fF of that, and leave the rest to the wire. The lane broadcasts, the reset
# and the scan enable are built as buffer trees within it.
set_max_fanout 64 [current_design]

# half the shift period on each side of every port
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]
set part_inputs [get_ports {rst_n ctl_* tok_* wt_* scan_in[*]}]
set part_outputs [get_ports {psum_* scan_out[*]}]

set_input_delay {*}$outside -max 5000 $part_inputs
set_input_delay {*}$outside -min 0 $part_inputs
set_output_delay {*}$outside -max 5000 $part_outputs
set_output_delay {*}$outside -min 0 $part_outputs
