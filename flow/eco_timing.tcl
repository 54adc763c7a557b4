# Timing of the ECO's final database in one mode (SDC) at one corner
# (TIMING_CORNER), on the flow's own extraction: setup at the slow corner,
# hold at the fast one, for each clock. One corner per session, as release
# 1.0's ECO stage reads (flow/eco.tcl): with both corners loaded, as in the
# final stage's own report, a divided clock takes the slow corner's
# latency at the fast corner too, and the figures are not the layout's.
# The session with TIMING_EXTRACT=1 extracts and writes TIMING_SPEF; the
# others read it. A report for the record, not a sign-off check: the
# sign-off run judges timing.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl

set_thread_count 4
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
suppress_message STA 1212

set corner $::env(TIMING_CORNER)
if {$corner ni {ss ff}} {
  error "TIMING_CORNER is $corner, not ss or ff"
}
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(TIMING_DB)
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
# the sign-off derates, as flow/timing.tcl sets them
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

set spef $::env(TIMING_SPEF)
if {$::env(TIMING_EXTRACT) eq "1"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
if {![file exists $spef]} {
  error "no parasitics: $spef"
}
read_spef -corner $corner $spef

# worst slack, total negative slack and failing endpoints of each clock's
# path group, in ps: setup at ss, hold at ff
set side [expr {$corner eq "ss" ? "max" : "min"}]
set check [expr {$corner eq "ss" ? "setup" : "hold"}]
set clocks {}
foreach clock [get_clocks *] {
  lappend clocks [get_name $clock]
}
if {[llength $clocks] == 0} {
  error "no clocks in $::env(SDC)"
}
set out [open $reports/timing_$corner.rpt w]
puts $out [format "%-14s %-6s %-3s %9s %10s %7s" clock check corner wns tns failing]
foreach clock [lsort $clocks] {
  set worst [find_timing_paths -path_group $clock -path_delay $side -group_path_count 1]
  if {[llength $worst] == 0} {
    puts $out [format "%-14s %-6s %-3s %9s" $clock $check $corner "no paths"]
    continue
  }
  set wns [get_property [lindex $worst 0] slack]
  set failing [find_timing_paths -path_group $clock -path_delay $side \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
  set tns 0.0
  foreach path $failing {
    set tns [expr {$tns + [get_property $path slack]}]
  }
  puts $out [format "%-14s %-6s %-3s %9.1f %10.1f %7d" $clock $check $corner $wns $tns [llength $failing]]
}
close $out
report_checks -path_delay $side -group_path_count 20 -format end > $reports/${check}_$corner.rpt
report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded \
  -fields {fanout capacitance slew} -digits 1 >> $reports/${check}_$corner.rpt
puts [read [set in [open $reports/timing_$corner.rpt]]]
close $in
