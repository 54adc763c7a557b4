# The handshakes between pclk and the sample side keep a bound while
# shifting, with scan_clk in place of every sample clock and the tightest
# functional figure. No chain crosses between the two, and hold is not
# checked across the asynchronous boundary.

# link reset, settings, table request and status acknowledge into the sample side
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks scan_clk]
# into the sample side, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks scan_clk]

# link reset, acknowledges, table read data and status into pclk
set_max_delay 800 -ignore_clock_latency -from [get_clocks scan_clk] -to [get_clocks pclk]
# into pclk, no hold
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk]
