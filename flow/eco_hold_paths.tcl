# Hold slack at the fast corner of the ECO's new paths, the path ends that
# the ECO's hold repair judges (flow/eco_repair.tcl): endpoints whose own
# net is a changed net. Timed as the repair times them, from placement
# estimates (HOLD_PARASITICS = placement), or from the flow's extraction of
# the routed wires (extract), so that the two lists give each path's shift
# from placement to routing. A report, not a check: sign-off judges hold.
#
# usage: HOLD_DB=db.odb HOLD_SDC=constraints/flow.sdc HOLD_NETS=changed_nets.txt
#   HOLD_PARASITICS=placement|extract HOLD_OUT=paths.tsv
#   openroad -exit -no_init flow/eco_hold_paths.tcl
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] eco_endpoint.tcl]

set_thread_count 4
suppress_message STA 1212
set corner ff
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc_checked $::env(HOLD_SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

set parasitics $::env(HOLD_PARASITICS)
if {$parasitics eq "placement"} {
  estimate_parasitics -placement
} elseif {$parasitics eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  set spef [file rootname $::env(HOLD_OUT)].spef
  write_spef $spef
  read_spef -corner $corner $spef
  file delete $spef
} else {
  error "HOLD_PARASITICS is $parasitics, not placement or extract"
}

set changed [dict create]
set in [open $::env(HOLD_NETS)]
foreach name [split [read $in] \n] {
  if {$name ne ""} {
    dict set changed $name 1
  }
}
close $in
if {[dict size $changed] == 0} {
  error "no changed nets in $::env(HOLD_NETS)"
}

# every path end is read; one that cannot be read stops the report
set rows {}
set ends 0
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max 1e6] {
  incr ends
  if {[dict exists $changed [endpoint_net_name $block $path_end]]} {
    lappend rows [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
  }
}
set out [open $::env(HOLD_OUT) w]
puts $out "# hold at ff, $parasitics, [file tail $::env(HOLD_SDC)]: $ends path ends read, [llength $rows] on changed nets"
foreach row [lsort -real -index 1 $rows] {
  puts $out [format "%s\t%.2f" {*}$row]
}
close $out
puts "hold paths: $ends path ends read, [llength $rows] on changed nets, in $::env(HOLD_OUT)"
