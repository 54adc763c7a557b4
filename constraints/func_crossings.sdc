# Settings and table requests cross from pclk as held data behind a toggle
# that a two-flop synchronizer takes, and the link reset crosses into a reset
# synchronizer. Each path is bounded to the destination period, so held data
# settles within one cycle of its toggle, and hold is not checked across the
# asynchronous boundary.

# link reset, settings and their request toggle into clk_smp
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_smp]
# link reset, settings and their request toggle into clk_smp, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_smp]

# table request and its toggle into clk_div2
set_max_delay 1600 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div2]
# table request and its toggle into clk_div2, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div2]

# status acknowledge toggle into clk_div4
set_max_delay 3200 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_div4]
# status acknowledge toggle into clk_div4, no hold
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_div4]

# Acknowledges, table read data, the status snapshot and the sample link
# reset cross to pclk the same way. Each is bounded to its source period,
# well inside the lead that the held data has over its toggle.

# link reset and settings acknowledge from clk_smp
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_smp] -to [get_clocks pclk]
# link reset and settings acknowledge from clk_smp, no hold
set_false_path -hold -from [get_clocks clk_smp] -to [get_clocks pclk]

# table read data and its acknowledge from clk_div2
set_max_delay 1600 -ignore_clock_latency -from [get_clocks clk_div2] -to [get_clocks pclk]
# table read data and its acknowledge from clk_div2, no hold
set_false_path -hold -from [get_clocks clk_div2] -to [get_clocks pclk]

# status snapshot and its request toggle from clk_div4
set_max_delay 3200 -ignore_clock_latency -from [get_clocks clk_div4] -to [get_clocks pclk]
# status snapshot and its request toggle from clk_div4, no hold
set_false_path -hold -from [get_clocks clk_div4] -to [get_clocks pclk]
