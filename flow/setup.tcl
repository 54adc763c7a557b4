set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl

set_thread_count 4
set design $::env(DESIGN)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
set ::env(REPORTS_DIR) $reports

# timing arcs from output pins in the kit's Liberty
suppress_message STA 1212

# slow corner for setup, fast corner for hold
define_corners ss ff
foreach corner {ss ff} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
