set sample_inputs [get_ports {smp_data[*] smp_valid}]
set sampler [at_mean_arrival $sample_clock]
set_input_delay {*}$sampler -max 280 $sample_inputs
set_input_delay {*}$sampler -min 30 $sample_inputs

set_input_delay -clock $sample_clock 0 [get_ports rst_smp_n]

# rst_smp_n is asynchronous and only enters the reset synchronizer of
# acs_clkgen. It is bounded to one clk_smp period in place of a port budget.
set_max_delay 800 -ignore_clock_latency -from [get_ports rst_smp_n]
# asynchronous reset, no hold check
set_false_path -hold -from [get_ports rst_smp_n]
