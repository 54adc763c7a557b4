create_clock -name scan_clk -period 10000 [get_ports clk_smp]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# every sample-side domain shifts on scan_clk through the bypass muxes
set_case_analysis 1 [get_ports test_mode]

# the stream port forwards scan_clk while shifting
create_generated_clock -name m_axis_aclk -source [get_ports clk_smp] -divide_by 1 [get_ports m_axis_aclk]
set_clock_uncertainty -setup 300 [get_clocks m_axis_aclk]
set_clock_uncertainty -hold 10 [get_clocks m_axis_aclk]

set sample_clock scan_clk
set stream_clock scan_clk
set stream_source scan_clk
