include = "signoff/bootes_acs.limits.toml"
name = "bootes_acs_sat"
# the patched copy that make writes, with every path from the project's root
design = "build/bootes_acs_sat/design.json"
# 75,000 cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/bootes_acs_sat/synth/bootes_acs.v"
odb = "build/bootes_acs_sat/final/bootes_acs.odb"
gds = "build/bootes_acs_sat/final/bootes_acs.gds"

# timing modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, simulated by their own behavioural models
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.v"]

# scan is stitched after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted on the placed database"

[power]
workload = "test=workload"

# ports beyond the locked budgets
[[timing.port]]
name = "m_axis_tready"
modes = ["func", "shift"]
input_ns = [0.0, 1.3]

[[timing.port]]
name = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]"]
modes = ["func"]
input_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_out[0]", "scan_out[1]", "scan_out[2]", "scan_out[3]", "scan_out[4]", "scan_out[5]", "scan_out[6]"]
modes = ["func"]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "shift"]
input_ns = [0.0, 5.0]

# static test controls, timed as tester inputs in shift so that no clock
# gate's pins are held by case analysis
[[timing.port]]
name = ["scan_en", "test_mode"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "irq"]
modes = ["func", "shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["smp_data*", "smp_valid"]
modes = ["shift"]
input_ns = [0.030, 0.280]

# in shift m_axis_aclk is a scan flop's output like the stream's
[[timing.port]]
name = ["m_axis_tdata*", "m_axis_tvalid", "m_axis_tlast", "m_axis_aresetn", "m_axis_aclk"]
modes = ["shift"]
output_ns = [0.0, 1.3]

[[timing.port]]
name = ["paddr*", "psel", "penable", "pwrite", "pwdata*"]
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["prdata*", "pready", "pslverr"]
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# lockup latches of the scan chains
[[allow]]
what = "latch"
names = ["scan_chain*_lockup*"]
reason = "lockup latches between chain segments clocked from different tree branches"

# APB inputs that the register file does not read (Bootes-ACS interface,
# APB): registers are word-aligned, and a transfer is decoded from psel in
# its first cycle and answered in the next, which is always the access phase
[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]", "penable"]
reason = "word-aligned registers ignore address bits 1:0; the transfer is decoded from psel and answered in the access phase without reading penable"

# asynchronous resets into their two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets of the sample side and the APB side"

[[crossing]]
scheme = "reset"
from = ["rst_smp_n", "presetn"]
modes = ["shift"]
reason = "the same two resets in shift, where test_mode is a timed tester input and no case analysis holds them; their synchronizers are scan_clk and pclk registers like any other, and the tester keeps both resets high while it shifts"

# toggles and reset levels between pclk and the sample side
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cfg_req_toggle*", "u_regs.table_req_toggle*", "u_regs.status_ack_toggle*", "u_regs.apb_link_reset*"]
gated_by = ["u_bridge.u_apb_reset_sync*", "u_clkgen.rst_sample*", "u_bridge.smp_link_reset*"]
reason = "request and acknowledge toggles and the APB link reset level, each into an acs_sync whose stages the sample reset copies and the sample link reset clear"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.cfg_ack_toggle*", "u_bridge.table_ack_toggle*", "u_bridge.status_req_toggle*", "u_bridge.smp_link_reset*"]
gated_by = ["u_regs.u_apb_reset_sync*", "u_regs.u_smp_reset_sync*", "u_regs.apb_link_reset*"]
reason = "acknowledge and request toggles and the sample link reset level, each into an acs_sync whose stages the APB link reset clears"

# data held stable across its toggle
[[crossing]]
scheme = "qualified"
from = ["u_regs.cfg_held_*", "u_regs.table_held_*"]
reason = "settings and table requests held from one pclk cycle before their request toggle until its acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.table_held_rdata*", "u_bridge.status_*"]
reason = "table read data and the status snapshot held from before their toggle until its acknowledge"

# The ECO starts from the final database of release 1.0. Its 36 new
# registers are new sinks of leaf clock nets, and the gates of 1.0 that
# drive nothing once the changed registers take their new cones are
# removed, as the edit stage lists them (build/bootes_acs_sat/edit/reports).
# The other added cells (the copied cones, eco_ in their unit, the
# eco_isolate_ buffers and the repair's eco_hold_ buffers) change no kept
# item.
[frozen]
start = "build/bootes_acs/final/bootes_acs.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "saturation count ECO: cells of the copied cones, new registers and their hold buffers added; dead gates of 1.0 removed"
except = [
  "u_bridge.status_clip_count*_reg", "u_correct.clip_count_q*_reg", "u_correct.difference_clip_q_reg",
  "u_correct.gain_clip_q_reg", "u_correct.last_clip_count*_reg", "u_regs.clip_count_q*_reg",
  "u_regs.irq_enable_q*4*_reg", "u_regs.irq_status_q*4*_reg",
  "u_regs._112_", "u_regs._113_", "u_regs._114_", "u_regs._1879_",
  "u_regs._1880_", "u_regs._1881_", "u_regs._1882_", "u_regs._1883_",
  "u_regs._1884_", "u_regs._1885_", "u_regs._1886_", "u_regs._1887_",
  "u_regs._1888_", "u_regs._1889_", "u_regs._1890_", "u_regs._1891_",
  "u_regs._1892_", "u_regs._1893_", "u_regs._1894_", "u_regs._1895_",
  "u_regs._1896_", "u_regs._1897_", "u_regs._1898_", "u_regs._1899_",
  "u_regs._1900_", "u_regs._1901_", "u_regs._1902_", "u_regs._1903_",
  "u_regs._1904_", "u_regs._1905_", "u_regs._1906_", "u_regs._1907_",
  "u_regs._1908_", "u_regs._1909_", "u_regs._1910_", "u_regs._1911_",
  "u_regs._1912_", "u_regs._1913_", "u_regs._1914_", "u_regs._1915_",
  "u_regs._1916_", "u_regs._1917_", "u_regs._1918_", "u_regs._1919_",
  "u_regs._1920_", "u_regs._1921_", "u_regs._1922_", "u_regs._1923_",
  "u_regs._1924_", "u_regs._1925_", "u_regs._1926_", "u_regs._1927_",
  "u_regs._1928_", "u_regs._1929_", "u_regs._1930_", "u_regs._1933_",
  "u_regs._1934_", "u_regs._1935_", "u_regs._1936_", "u_regs._1939_",
  "u_regs._1940_", "u_regs._1941_", "u_regs._1942_", "u_regs._1945_",
  "u_regs._1946_", "u_regs._1947_", "u_regs._1948_", "u_regs._1949_",
  "u_regs._1950_", "u_regs._1951_", "u_regs._1952_", "u_regs._1953_",
  "u_regs._1954_", "u_regs._1955_", "u_regs._1956_", "u_regs._1957_",
  "u_regs._1958_", "u_regs._1959_", "u_regs._1960_", "u_regs._1961_",
  "u_regs._1963_", "u_regs._1964_", "u_regs._1967_", "u_regs._1968_",
  "u_regs._1969_", "u_regs._1970_", "u_regs._1971_", "u_regs._1972_",
  "u_regs._1973_", "u_regs._1974_", "u_regs._1975_", "u_regs._1977_",
  "u_regs._1978_", "u_regs._1979_", "u_regs._1980_", "u_regs._1981_",
  "u_regs._1982_", "u_regs._1983_", "u_regs._1984_", "u_regs._1985_",
  "u_regs._1986_", "u_regs._1987_", "u_regs._1988_", "u_regs._1989_",
  "u_regs._1990_", "u_regs._1991_", "u_regs._1992_", "u_regs._1993_",
  "u_regs._1996_", "u_regs._1997_", "u_regs._1998_", "u_regs._1999_",
  "u_regs._2000_", "u_regs._2001_", "u_regs._2002_", "u_regs._2003_",
  "u_regs._2004_", "u_regs._2005_", "u_regs._2006_", "u_regs._2007_",
  "u_regs._2008_", "u_regs._2009_", "u_regs._2010_", "u_regs._2011_",
  "u_regs._2012_", "u_regs._2013_", "u_regs._2014_", "u_regs._2015_",
  "u_regs._2016_", "u_regs._2017_", "u_regs._2018_", "u_regs._2019_",
  "u_regs._2020_", "u_regs._2021_", "u_regs._2022_", "u_regs._2023_",
  "u_regs._2024_", "u_regs._2025_", "u_regs._2026_", "u_regs._2027_",
  "u_regs._2028_", "u_regs._2029_", "u_regs._2030_", "u_regs._2031_",
  "u_regs._2032_", "u_regs._2033_", "u_regs._2034_", "u_regs._2035_",
  "u_regs._2036_", "u_regs._2037_", "u_regs._2038_", "u_regs._2039_",
  "u_regs._2040_", "u_regs._2041_", "u_regs._2042_", "u_regs._2043_",
  "u_regs._2044_", "u_regs._2045_", "u_regs._2046_", "u_regs._2047_",
  "u_regs._2048_", "u_regs._2049_", "u_regs._2050_", "u_regs._2051_",
  "u_regs._2052_", "u_regs._2053_", "u_regs._2054_", "u_regs._2056_",
  "u_regs._2057_", "u_regs._2060_", "u_regs._2061_", "u_regs._2062_",
  "u_regs._2063_", "u_regs._2064_", "u_regs._2065_", "u_regs._2066_",
  "u_regs._2067_", "u_regs._2068_", "u_regs._2069_", "u_regs._2070_",
  "u_regs._2073_", "u_regs._2074_", "u_regs._3_", "u_regs._4_",
  "u_regs._5_", "u_regs._6_", "u_regs._7_", "u_regs._8_",
  "u_regs._9_",
]

# Goals of the ECO, derived from the change's size in the Saturation count
# ECO document (section Goals)
[[goal]]
figure = "cells_added"
max = 1806

[[goal]]
figure = "cells_removed"
max = 389

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
