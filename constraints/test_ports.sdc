# chains 0 to 6 hold the sample-side flops and chain 7 the pclk flops
set sample_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set sample_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set tester [at_mean_arrival $sample_clock]
set_input_delay {*}$tester -max $scan_budget $sample_scan_in
set_input_delay {*}$tester -min 0 $sample_scan_in
set_output_delay {*}$tester -max $scan_budget $sample_scan_out
set_output_delay {*}$tester -min 0 $sample_scan_out

set pclk_tester [at_mean_arrival pclk]
set_input_delay {*}$pclk_tester -max 5000 [get_ports {scan_in[7]}]
set_input_delay {*}$pclk_tester -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$pclk_tester -max 5000 [get_ports {scan_out[7]}]
set_output_delay {*}$pclk_tester -min 0 [get_ports {scan_out[7]}]
