# Routing of the ECO. The changed nets lose their wires and get new global
# routes, and the router routes them among the wires of the released layout.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] stale_access.tcl]

set_thread_count 4
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports

# the slow corner's views, for the timing read at global route below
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

# A fresh session's incremental global route routes only the nets made in
# it (a pin taken off and put back does not count), so each changed net is
# made again under its own name, and its old wire goes with the old net.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
set unwired 0
set serial 0
set changed_names {}
foreach net $changed {
  set name [$net getName]
  if {[$net getWire] ne "NULL"} {
    incr unwired
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  set fresh [odb::dbNet_create $block "eco_reroute_[incr serial]"]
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
  dict set changed_names $name 1
}
set overflow [end_incremental_route $reports/congestion.rpt]

# Timing through the new cells at global route, at the slow corner in
# func, read before detailed routing. This is a report of the stage, not a
# check: the sign-off run judges timing. A read that fails says so in the
# report and in the log, and the stage goes on.
proc report_global_route_timing {report cells_file} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc_checked constraints/flow.sdc
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  foreach macro $::macro_masters {
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
  }
  estimate_parasitics -global_routing
  set cells {}
  set in [open $cells_file]
  foreach name [split [read $in] \n] {
    if {$name eq ""} {
      continue
    }
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "new cell $name is not found by the timer"
    }
    lappend cells $cell
  }
  close $in
  set out [open $report w]
  puts $out "timing at global route, slow corner, func (constraints/flow.sdc), [llength $cells] new cells"
  puts $out "design, setup (ps): [string trim [report_checks_text report_worst_slack -max -digits 1]]"
  puts $out "design, hold at the slow corner (ps): [string trim [report_checks_text report_worst_slack -min -digits 1]]"
  close $out
  set text [report_checks_text report_checks -path_delay max -through $cells -group_path_count 10 -fields {slew cap}]
  set out [open $report a]
  puts $out "\npaths through the new cells, worst 10:\n$text"
  close $out
}
proc report_checks_text {command args} {
  utl::teeStringBegin
  $command {*}$args
  return [utl::teeStringEnd]
}
if {[catch {report_global_route_timing $reports/timing_global_route.rpt $::env(CELLS_IN)} message]} {
  set out [open $reports/timing_global_route.rpt a]
  puts $out "timing at global route not read: $message"
  close $out
  puts "timing at global route not read: $message"
}

# With SAT_ROUTE_SCOPE all, every other net gives up its wires as well and
# keeps its guides, so the router routes the whole design again.
set rebuilt 0
set stale {}
set stale_nets {}
if {$::env(SAT_ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rebuilt
    }
  }
} elseif {$::env(SAT_ROUTE_SCOPE) eq "changed"} {
  # A kept wire that was cut on its own pin away from the pin's access
  # point stops the router with DRT-1231 once a repair pass opens a worker
  # over the cut but not over the access point (run r15, on the scan input
  # of u_merge.g_region[0].held_q[53]_reg). Those nets are routed again.
  set stale [stale_access_pins $block $changed_names]
  foreach item $stale {
    set name [lindex $item 0]
    if {![dict exists $stale_nets $name]} {
      dict set stale_nets $name 1
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
  }
  set out [open $reports/stale_access.rpt w]
  foreach item $stale {
    puts $out $item
  }
  close $out
} else {
  error "SAT_ROUTE_SCOPE is $::env(SAT_ROUTE_SCOPE), not changed or all"
}

set out [open $reports/route.rpt w]
puts $out "changed nets: [llength $changed]"
puts $out "wires removed: $unwired"
puts $out "incremental global route overflow: $overflow"
puts $out "pins with stale access: [llength $stale], on nets whose wires are rebuilt: [dict size $stale_nets]"
puts $out "other nets whose wires are rebuilt: $rebuilt"
close $out

# A second call in the same session stopped on the same pin in run r15,
# even with the wires around it removed, so a stop is final.
set_thread_count $::env(ECO_ROUTE_THREADS)
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -output_maze $stage/maze.log \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "detailed_route stopped: $message"
}
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
set out [open $reports/route.rpt a]
set iteration 0
foreach {match count} $counts {
  puts $out "router violations after iteration $iteration: $count"
  incr iteration
}
close $out
if {[llength $counts] == 0} {
  error "detailed_route reported no violation count"
}
set violations [lindex $counts end]
if {$violations != 0} {
  error "detailed_route ended with $violations violations, see $reports/route_drc.rpt"
}

# every signal net with two pins or more has a wire
set open_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    lappend open_nets [$net getName]
  }
}
if {[llength $open_nets] > 0} {
  error "nets without wires after routing: [lrange $open_nets 0 19]"
}

write_db $::env(ROUTE_OUT)
