# Routing of the ECO. The changed nets lose their wires and get new global
# routes, and the router routes them among the wires of the released layout
# (SAT_ROUTE_SCOPE): in scope held, every other net's wire is an obstacle
# that the router cannot take (flow/eco_route_held.tcl); in the others,
# the router holds every other wire as a net of its own, and some of them
# are routed again.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] stale_access.tcl]
source [file join [file dirname [info script]] held_route.tcl]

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

set scope $::env(SAT_ROUTE_SCOPE)
if {$scope eq "held"} {
  source [file join [file dirname [info script]] eco_route_held_stage.tcl]
  route_held $block $changed $stage $reports
  write_db $::env(ROUTE_OUT)
  exit
}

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

# Which kept wires go besides the changed nets' (SAT_ROUTE_SCOPE). A kept
# wire cut on its own pin away from the pin's access point makes the pin
# a term of each worker whose box holds the cut, and the router stops
# with DRT-1231 when that box holds none of the pin's access points (run
# r15, on the scan input of u_merge.g_region[0].held_q[53]_reg; run r16
# found the cause; flow/stale_access.tcl).
# - narrow: the nets of the pins that no access point stored for their
#   master pin reaches from some worker over the cut;
# - local: those, and the nets of every such cut within one worker of the
#   changed nets' global-route guides, where the repair passes work;
# - stale: the nets of every such cut (release run r18: 1,818 nets);
# - all: every wire; each net keeps its guides and the router routes the
#   whole design again.
set rebuilt 0
set stale {}
set stripped {}
set stale_nets {}
set stripped_nets {}
proc distinct_pins {items} {
  set pins {}
  foreach item $items {
    dict set pins [lindex $item 1] 1
  }
  return [dict size $pins]
}
if {$scope eq "all"} {
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rebuilt
    }
  }
} elseif {$scope in {narrow local stale}} {
  set stale [stale_access_pins $block $changed_names]
  foreach item $stale {
    dict set stale_nets [lindex $item 0] 1
  }
  if {$scope eq "stale"} {
    set stripped $stale
  } else {
    set stripped [unreachable_pins $block $stale [stored_access_points $block]]
    if {$scope eq "local"} {
      set changed_nets {}
      foreach name [dict keys $changed_names] {
        lappend changed_nets [$block findNet $name]
      }
      foreach item [cuts_near_guides $block $stale $changed_nets] {
        if {$item ni $stripped} {
          lappend stripped $item
        }
      }
    }
  }
  foreach item $stripped {
    set name [lindex $item 0]
    if {![dict exists $stripped_nets $name]} {
      dict set stripped_nets $name 1
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
  }
  set out [open $reports/stale_access.rpt w]
  foreach item $stale {
    puts $out "$item [expr {$item in $stripped ? "stripped" : "kept"}]"
  }
  close $out
} else {
  error "SAT_ROUTE_SCOPE is $scope, not held, narrow, local, stale or all"
}

set out [open $reports/route.rpt w]
puts $out "scope: $scope"
puts $out "changed nets: [llength $changed]"
puts $out "wires removed: $unwired"
puts $out "incremental global route overflow: $overflow"
puts $out "cuts on pins away from the chosen access point: [llength $stale], on [distinct_pins $stale] pins of [dict size $stale_nets] nets"
puts $out "of which stripped: [llength $stripped], on [distinct_pins $stripped] pins of [dict size $stripped_nets] nets, whose wires are rebuilt"
foreach item $stripped {
  puts $out "  stripped: $item"
}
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
  # the pin that stopped the router, and the set that held it
  set out [open $reports/route.rpt a]
  puts $out "detailed_route stopped: $message"
  if {[regexp {Pin (\S+) does not have access point} "$message\n$log" -> pin]} {
    set held {}
    foreach item $stale {
      if {[lindex $item 1] eq $pin} {
        lappend held "$item [expr {$item in $stripped ? "stripped" : "kept"}]"
      }
    }
    puts $out "stopping pin $pin: [expr {[llength $held] ? "among the cut pins: [join $held {; }]" : "not among the cut pins"}]"
  }
  close $out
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
