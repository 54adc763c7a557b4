# Hold at the slow corner in func, as the ECO's route stage read it at
# global route up to release run r21 (reports/timing_global_route.rpt), with
# the worst path written out, and the same path on placement estimates and
# with the routed wires extracted. A probe of a report, not a check: it
# routes nothing that is kept, writes no database, and sign-off judges hold.
#
# The changed nets are made again and globally routed as in the route
# stage; the other nets keep their wires. For each parasitics source the
# probe writes the worst hold path, and the wire capacitance that the timer
# holds for each net of that path (report_net), so that a net the source
# left without wires shows.
#
# usage: ROUTE_IN=repair.odb NETS_IN=changed_nets.txt PROBE_OUT=report.rpt
#   openroad -exit -no_init flow/eco_grt_hold.tcl
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]

set_thread_count 2
define_corners ss
foreach lib [corner_libs ss] {
  read_liberty -corner ss $lib
}
read_db $::env(ROUTE_IN)
set block [ord::get_db_block]

set changed {}
set in [open $::env(NETS_IN)]
foreach name [split [read $in] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the database"
  }
  if {![$net isSpecial]} {
    lappend changed $net
  }
}
close $in
if {[llength $changed] == 0} {
  error "no changed nets in $::env(NETS_IN)"
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc_checked constraints/flow.sdc
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

proc text_of {command args} {
  utl::teeStringBegin
  $command {*}$args
  return [utl::teeStringEnd]
}

# the worst hold path, and the nets on it with the wire load the timer holds
proc write_worst {out label} {
  # the worst path of each path group, then the worst of those
  set end ""
  foreach candidate [find_timing_paths -path_delay min -group_path_count 1 -endpoint_path_count 1 \
      -slack_max 1e6] {
    if {$end eq "" || [get_property $candidate slack] < [get_property $end slack]} {
      set end $candidate
    }
  }
  if {$end eq ""} {
    error "$label: no hold path found"
  }
  # a later search frees the path ends, so read them before reporting
  set pin [get_property $end endpoint]
  set startpoint [get_full_name [get_property $end startpoint]]
  set slack [get_property $end slack]
  puts $out "== $label: worst hold [format %.1f $slack] ps,\
    $startpoint to [get_full_name $pin]"
  puts $out [text_of report_checks -path_delay min -to $pin \
    -format full_clock_expanded -fields {cap slew} -digits 2]
  return $pin
}

# the same endpoint's worst hold path, under another parasitics source
proc write_at {out label pin} {
  puts $out "== $label: hold to [get_full_name $pin]"
  puts $out [text_of report_checks -path_delay min -to $pin -format full_clock_expanded -fields {cap slew} -digits 2]
}

set out [open $::env(PROBE_OUT) w]
puts $out "hold at the slow corner in func (constraints/flow.sdc) on $::env(ROUTE_IN)"
puts $out "changed nets: [llength $changed]"

# 1. the route stage's read: changed nets made again and globally routed
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
set serial 0
foreach net $changed {
  set name [$net getName]
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set fresh [odb::dbNet_create $block "eco_probe_[incr serial]"]
  $fresh setSigType [$net getSigType]
  $fresh setNonDefaultRule [$net getNonDefaultRule]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $fresh
  }
  foreach bterm [$net getBTerms] {
    $bterm disconnect
    $bterm connect $fresh
  }
  odb::dbNet_destroy $net
  if {![$fresh rename $name]} {
    error "cannot give the net back its name $name"
  }
  $fresh setDoNotTouch $held
}
set overflow [end_incremental_route [file rootname $::env(PROBE_OUT)].congestion.rpt]
puts $out "incremental global route overflow: $overflow"
estimate_parasitics -global_routing
set pin [write_worst $out "global-route estimates (the route stage's read)"]

# 2. placement estimates, as the ECO's hold repair times
estimate_parasitics -placement
write_worst $out "placement estimates"
write_at $out "placement estimates" $pin

# 3. the wires of the database extracted (the changed nets have only
# global routes here, so their wires are missing from this read)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set spef [file rootname $::env(PROBE_OUT)].spef
write_spef $spef
read_spef -corner ss $spef
file delete $spef
write_at $out "extracted wires (changed nets unwired)" $pin
close $out
puts "probe written: $::env(PROBE_OUT)"
