create_clock -name scan_clk -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# Every sample-side domain shifts on scan_clk through its clock gates.
# test_mode and scan_en are 1 while shifting, but neither is held by case
# analysis, because OpenSTA passes no clock through a clock gate whose
# enable or test enable is held at 1. Both are timed as tester inputs.
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 5000 [get_ports {test_mode scan_en}]
set_input_delay {*}$tester -min 0 [get_ports {test_mode scan_en}]

# m_axis_aclk is a scan flop's output in shift and carries no clock
set sample_clock scan_clk
set stream_clock scan_clk
set stream_source scan_clk
