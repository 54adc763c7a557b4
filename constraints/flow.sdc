set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

source $constraints/pclk.sdc
source $constraints/sample_clocks.sdc
source $constraints/derates.sdc

set_input_delay -clock clk_smp 0 [get_ports scan_en]

# scan_en is left free here, so that placement and repair buffer its net and
# fix hold on the shift paths. It changes only between shift and capture,
# with a shift period to settle, and has no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
# scan enable, no hold check
set_false_path -hold -from [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/sample_ports.sdc
source $constraints/stream_ports.sdc
source $constraints/apb_ports.sdc
# the scan ports idle, and half a clk_smp period each way keeps them timed
set scan_budget 400
source $constraints/test_ports.sdc
source $constraints/func_crossings.sdc

# Implementation only: repair keeps every data net to 32 loads. A placement
# buffer drove 106 AND2 inputs in u_capture, and its routed wire broke the
# 320 ps slew limit at every corner (run r11).
set_max_fanout 32 [current_design]
