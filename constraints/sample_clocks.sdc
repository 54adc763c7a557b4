create_clock -name clk_smp -period 800 [get_ports clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# divided clocks on the root clock gates, high for one clk_smp half period
create_generated_clock -name clk_div2 -source [get_ports clk_smp] -edges {1 2 5} \
  [get_pins u_clkgen.u_div2_gate.u_cell/GCLK]
set_clock_uncertainty -setup 50 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

create_generated_clock -name clk_div4 -source [get_ports clk_smp] -edges {1 2 9} \
  [get_pins u_clkgen.u_div4_gate.u_cell/GCLK]
set_clock_uncertainty -setup 100 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# test_mode opens the root gates, and only those
set_case_analysis 0 [get_ports test_mode]

# forwarded clock from the clk_smp flop beside the stream pins, rising with
# clk_div4 and high for two clk_smp cycles
create_generated_clock -name m_axis_aclk -source [get_ports clk_smp] -edges {1 5 9} [get_ports m_axis_aclk]
set_clock_uncertainty -setup 100 [get_clocks m_axis_aclk]
set_clock_uncertainty -hold 10 [get_clocks m_axis_aclk]

set sample_clock clk_smp
set stream_clock m_axis_aclk
set stream_source clk_div4
