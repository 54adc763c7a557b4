# Hold repair with the fast corner alone. With the slow corner loaded too,
# a divided clock takes the slow latency up to its divider at the fast
# corner, and repair then fixes thousands of misses that the fast corner
# alone does not have.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl

set_thread_count 4
set design $::env(DESIGN)
set stage $::env(STAGE_DIR)
set reports $stage/reports/hold[expr {[info exists ::env(HOLD_TAG)] ? "_$::env(HOLD_TAG)" : ""}]
file mkdir $reports
suppress_message STA 1212

define_corners ff
foreach lib [corner_libs ff] {
  read_liberty -corner ff $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}
set_dont_touch [get_cells {u_clkgen.*_buf.u_cell u_clkgen.*_dly.u_cell u_clkgen.*_mux.u_*}]

# The divider flops' outputs feed both the divider's own logic and the
# divided clock roots. Repair must not buffer those nets, or the buffers
# land inside the divided clocks' source latency.
foreach divider {div2 div4} {
  set output [[[$block findInst u_clkgen.${divider}_q_reg] findITerm QN] getNet]
  $output setDoNotTouch 1
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]]} {
      [[$load findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

set routed [expr {$::env(HOLD_PARASITICS) eq "global_routing"}]
if {$routed} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)
  global_route -start_incremental
}
estimate_parasitics -$::env(HOLD_PARASITICS)
report_checks -path_delay min -group_path_count 20 -format end > $reports/before.rpt

# The margin is the stage's own: global routing takes a larger one, because
# the 5 ps it took in run r09 did not survive extraction (misses of up to
# 4.4 ps at FF in the sign-off run).
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
if {$routed} {
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
}
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}
global_connect

estimate_parasitics -$::env(HOLD_PARASITICS)
report_checks -path_delay min -group_path_count 20 -format end > $reports/after.rpt
report_worst_slack -min > $reports/worst.rpt
write_db $::env(HOLD_OUT)
