kind = "block"
kit = "asap7"
# ceiling, twice the planned size
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# macro power for static drop
[power.macro_mw]
fakeregfile_32x46 = 1.5
fakeram7_128x64 = 0.4

# functional clocks
[[timing.clock]]
name = "clk_smp"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "clk_div2"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_div4"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "m_axis_aclk"
modes = ["func"]
period_ns = 3.2
uncertainty_ns = [0.010, 0.100]

[[timing.clock]]
name = "pclk"
modes = ["func", "shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift
[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# sample bus from the sampler
[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["func"]
input_ns = [0.030, 0.280]

# stream against the forwarded clock
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_aresetn"]
modes = ["func"]
output_ns = [0.0, 1.3]
against = "pin"

# APB
[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["func"]
output_ns = [0.0, 5.0]

# sustained throughput
[[goal]]
figure = "bench_samples_per_cycle"
min = 8

# outline fixed at RTL freeze: 185.76 x 162.00 um bounding box at 48% starting utilization
[[goal]]
figure = "die_area_um2"
max = 30100
