source [file join [file dirname [info script]] setup.tcl]

read_db $::env(CTS_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)

# The root clock gates are don't-touch, and repair stops with RSZ-3006 when
# it would buffer the net into a don't-touch load pin (run r12, on
# u_clkgen.div2_enable). Their enable nets stay as placed: the phase counter
# stands beside the gates.
foreach name {u_clkgen.u_div2_gate.u_cell u_clkgen.u_div4_gate.u_cell} {
  [[[$block findInst $name] findITerm ENA] getNet] setDoNotTouch 1
}

# routing layers, the tree on M4 and up
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)

pin_access
global_route -congestion_report_file $reports/congestion.rpt -verbose
estimate_parasitics -global_routing
file mkdir $reports/before_repair
report_placed_timing $reports/before_repair

# Repair against global-route parasitics, rerouting what moved. Detailed
# routing lengthens wires, and three pins came 1 to 8 ps over the 320 ps
# slew limit in run r09, so slew keeps a 15% margin here and capacitance 10%.
repair_design -slew_margin 15 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_passes 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repair_timing.rpt

utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}

global_connect
check_supply $reports/supply.rpt
estimate_parasitics -global_routing
report_clock_skew -setup > $reports/skew.rpt
report_placed_timing $reports
report_placed_design $reports "chains as stitched at placement"

write_db $stage/setup.odb
