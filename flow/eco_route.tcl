# Routing of the ECO. The changed nets lose their wires and get new global
# routes, and the router routes them among the wires of the released layout.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]

set_thread_count 4
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports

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
# A whole global route first gives the router the demand of every net, so
# that the changed nets' new guides avoid crowded edges. Guided by the new
# nets alone (1.9% usage), the first router pass left 4,704 violations among
# the wires of 1.0 (run r15).
global_route -verbose -congestion_report_file $reports/congestion_whole.rpt
global_route -start_incremental
set unwired 0
set serial 0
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
}
set overflow [end_incremental_route $reports/congestion.rpt]

# With SAT_ROUTE_SCOPE all, every other net gives up its wires as well and
# keeps its guides, so the router routes the whole design again.
set rebuilt 0
if {$::env(SAT_ROUTE_SCOPE) eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rebuilt
    }
  }
} elseif {$::env(SAT_ROUTE_SCOPE) ne "changed"} {
  error "SAT_ROUTE_SCOPE is $::env(SAT_ROUTE_SCOPE), not changed or all"
}

set out [open $reports/route.rpt w]
puts $out "changed nets: [llength $changed]"
puts $out "wires removed: $unwired"
puts $out "incremental global route overflow: $overflow"
puts $out "other nets whose wires are rebuilt: $rebuilt"
close $out

# The router can stop with DRT-1231 (a pin without an access point). That
# pin's cell then loses the wires of all its nets, and the router runs
# again, up to three times.
set_thread_count $::env(ECO_ROUTE_THREADS)
set log ""
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $reports/route_drc.rpt -output_maze $stage/maze.log \
    -or_seed 1 -drc_report_iter_step 10 -verbose 1} message]
  append log [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt == 3 || ![regexp {DRT-1231\] Pin (\S+)/\S+ does not have access point} $log -> inst_name]} {
    error "detailed_route stopped: $message"
  }
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "detailed_route stopped on $inst_name, which is not in the design: $message"
  }
  # The pin's access points are taken by wires around it, so every cell
  # within 3 um loses the wires of its nets too.
  set box [$inst getBBox]
  set reach [expr {3 * [$block getDbUnitsPerMicron]}]
  set stripped 0
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] < [$box xMin] - $reach || [$other_box xMin] > [$box xMax] + $reach
        || [$other_box yMax] < [$box yMin] - $reach || [$other_box yMin] > [$box yMax] + $reach} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr stripped
      }
    }
  }
  set out [open $reports/route.rpt a]
  puts $out "router attempt $attempt stopped with DRT-1231 on $inst_name; $stripped nets of the cells within 3 um lose their wires"
  close $out
  set log ""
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
