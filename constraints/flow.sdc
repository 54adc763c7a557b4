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
# Implementation only: the flow repairs hold in func at the fast corner,
# where the port registers' clocks spread least, and the scan inputs missed
# hold by up to 12 ps in func and 28 ps in shift at the slow corner (run
# r09). Their hold budget here starts 50 ps before the port registers' mean
# clock; the sign-off constraints keep 0.
set_input_delay {*}$tester -min -50 $sample_scan_in
source $constraints/func_crossings.sdc
