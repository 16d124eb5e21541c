`verilator_config
// partial sums of eight partitions stay below 2^23 in magnitude, so the top bits of z only repeat its sign
lint_off -rule UNUSEDSIGNAL -file "*/ptu_out_channel.v" -match "*in_sum*"
