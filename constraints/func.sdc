set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

source $constraints/pclk.sdc
source $constraints/sample_clocks.sdc
source $constraints/derates.sdc

# no shift in functional mode
set_case_analysis 0 [get_ports scan_en]

source $constraints/boundary.sdc
source $constraints/sample_ports.sdc
source $constraints/stream_ports.sdc
source $constraints/apb_ports.sdc
# the scan ports idle, and half a clk_smp period each way keeps them timed
set scan_budget 400
source $constraints/test_ports.sdc
source $constraints/func_crossings.sdc
