# Hold repair with the fast corner alone. With the slow corner loaded too,
# a generated clock takes the slow latency up to its source at the fast
# corner, and repair then fixes misses that the fast corner alone does not
# have.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl
source $flow_dir/incremental_route.tcl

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
set_dont_touch [get_cells {u_clkgen.u_*_gate.u_cell u_clkgen.u_aclk_buf.u_cell}]

# The forwarded clock leaves the block through its flop, an inverter and
# its buffer. Repair must not buffer those nets, or the buffers land inside
# the forwarded clock's source latency (and a buffer on the flop's output
# stopped global placement with an assertion in the timer).
set forwarded_buffer [$block findInst u_clkgen.u_aclk_buf.u_cell]
[[$forwarded_buffer findITerm Y] getNet] setDoNotTouch 1
set forwarded_net [[$forwarded_buffer findITerm A] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  $forwarded_net setDoNotTouch 1
  set driver [[$forwarded_net getFirstOutput] getInst]
  if {[string match u_clkgen.aclk_q* [$driver getName]]} {
    break
  }
  set forwarded_net [[$driver findITerm A] getNet]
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

# misses within the margin by class: clock pair, endpoint pin and unit
set classes [dict create]
foreach path_end [find_timing_paths -path_delay min -slack_max $::env(HOLD_MARGIN) \
    -group_path_count 200000 -endpoint_path_count 1] {
  set launch [get_property $path_end startpoint_clock]
  set launch [expr {$launch eq "" ? "none" : [get_full_name $launch]}]
  set capture [get_full_name [get_property $path_end endpoint_clock]]
  set endpoint [get_property $path_end endpoint]
  regsub {\[[0-9]+\]$} [get_property $endpoint lib_pin_name] {} pin
  set unit [lindex [split [get_full_name [get_cells -of_objects $endpoint]] .] 0]
  regsub {\[[0-9]+\]$} $unit {} unit
  set key [list $launch $capture $pin $unit]
  set slack [get_property $path_end slack]
  if {[dict exists $classes $key]} {
    lassign [dict get $classes $key] count worst
    dict set classes $key [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $key [list 1 $slack]
  }
}
set out [open $reports/classes.rpt w]
puts $out [format "%-12s %-12s %-10s %-14s %9s %9s" launch capture pin unit endpoints worst_ps]
foreach key [lsort -decreasing -integer -index 1 [lmap {key value} $classes { list $key [lindex $value 0] }]] {
  lassign [lindex $key 0] launch capture pin unit
  lassign [dict get $classes [lindex $key 0]] count worst
  puts $out [format "%-12s %-12s %-10s %-14s %9d %9.1f" $launch $capture $pin $unit $count $worst]
}
close $out

# hold margin of this stage, from flow/config.mk
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 20
detailed_placement
if {$routed} {
  end_incremental_route $reports/congestion.rpt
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
