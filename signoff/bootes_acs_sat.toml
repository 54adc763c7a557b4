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
# registers are new sinks of leaf clock nets. The other added cells (the
# new registers' logic, eco_ in their unit, the fronts, eco_front_ in
# u_regs, the eco_isolate_ buffers and the repair's eco_hold_ buffers)
# change no kept item, and no cell of 1.0 is removed.
[frozen]
start = "build/bootes_acs/final/bootes_acs.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "saturation count ECO: new registers, their logic, fronts before the changed registers, isolating and hold buffers added"
except = [
  "u_bridge.status_clip_count*_reg", "u_correct.clip_count_q*_reg", "u_correct.difference_clip_q_reg",
  "u_correct.gain_clip_q_reg", "u_correct.last_clip_count*_reg", "u_regs.clip_count_q*_reg",
  "u_regs.irq_enable_q*4*_reg", "u_regs.irq_status_q*4*_reg",
]

# Goals of the ECO, the expected size of the patch with its allowance, in
# the Saturation count ECO document (sections Expected size and Goals)
[[goal]]
figure = "cells_added"
max = 210

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 400
