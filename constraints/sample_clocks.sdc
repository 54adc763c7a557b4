create_clock -name clk_smp -period 800 [get_ports clk_smp]
set_clock_uncertainty -setup 25 [get_clocks clk_smp]
set_clock_uncertainty -hold 10 [get_clocks clk_smp]

# divided clocks on the buffer after each divider flop: the tree builder
# crashes on a generated clock at a register output and stops on two
# generated clocks at one mux output
create_generated_clock -name clk_div2 -source [get_ports clk_smp] -divide_by 2 \
  [get_pins u_clkgen.u_div2_buf.u_cell/Y]
set_clock_uncertainty -setup 50 [get_clocks clk_div2]
set_clock_uncertainty -hold 10 [get_clocks clk_div2]

# as clk_div2
create_generated_clock -name clk_div4 -source [get_ports clk_smp] -divide_by 4 \
  [get_pins u_clkgen.u_div4_buf.u_cell/Y]
set_clock_uncertainty -setup 100 [get_clocks clk_div4]
set_clock_uncertainty -hold 10 [get_clocks clk_div4]

# bypass muxes select the divided clocks
set_case_analysis 0 [get_ports test_mode]

# the bypass input of each mux is cut as well, because OpenSTA builds its
# clock network through constants and would see clk_smp at every divided
# register
set_disable_timing -from A1 -to Y [get_cells {u_clkgen.u_div2_mux.u_ao u_clkgen.u_div4_mux.u_ao}]

# forwarded clock, against which the stream is timed at the pin
create_generated_clock -name m_axis_aclk -source [get_pins u_clkgen.u_div4_buf.u_cell/Y] \
  -master_clock clk_div4 -divide_by 1 [get_ports m_axis_aclk]
set_clock_uncertainty -setup 100 [get_clocks m_axis_aclk]
set_clock_uncertainty -hold 10 [get_clocks m_axis_aclk]

set sample_clock clk_smp
set stream_clock m_axis_aclk
set stream_source clk_div4
