# The handshakes between pclk and the sample side keep a bound while
# shifting, with scan_clk in place of every sample clock and the tightest
# functional figure. No chain crosses between the two, and hold is not
# checked across the asynchronous boundary.

# link reset, settings, table request and status acknowledge into the sample side
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks scan_clk]
# into the sample side, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks scan_clk]

# Link reset, acknowledges, table read data and status into pclk, from the
# sample side's registers. scan_en, a tester input timed against scan_clk,
# also reaches the pclk chain's scan enables, and that path keeps the full
# shift period instead of this bound.
set_max_delay 800 -ignore_clock_latency -from [all_registers -clock scan_clk] -to [get_clocks pclk]
# into pclk, no hold
set_false_path -hold -from [get_clocks scan_clk] -to [get_clocks pclk]
