source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The partition registers every port at its edge and leaves the top 550 ps ahead of each input pin and 600 ps
# after each output pin. Flat timing of both routed levels together meets these budgets in both modes at the
# slow and fast corners, on both steppings, which confirms them.
set part_inputs [get_ports {rst_n ctl_* tok_* wt_* scan_in[*]}]
set part_outputs [get_ports {psum_* scan_out[*]}]

set_input_delay {*}$outside -max 550 $part_inputs
set_input_delay {*}$outside -min 0 $part_inputs
set_output_delay {*}$outside -max 600 $part_outputs
set_output_delay {*}$outside -min 0 $part_outputs
