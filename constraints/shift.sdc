set constraints [file dirname [file normalize [info script]]]
source /opt/signoff/sdc.tcl

source $constraints/pclk.sdc
source $constraints/scan_clock.sdc
source $constraints/derates.sdc

source $constraints/boundary.sdc
source $constraints/sample_ports.sdc
source $constraints/stream_ports.sdc
source $constraints/apb_ports.sdc
# half the shift period each way for the tester
set scan_budget 5000
source $constraints/test_ports.sdc
source $constraints/shift_crossings.sdc
