# usage: PROBE_DB=db.odb PROBE_DIR=folder [PROBE_NETS=nets.txt PROBE_STALE=keep|strip
#   PROBE_THREADS=8] openroad -exit -no_init flow/route_probe.tcl
# Without PROBE_NETS the database is only inspected. With it, those nets are
# routed again among the other wires, with the steps of eco_route.tcl.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] incremental_route.tcl]
source [file join [file dirname [info script]] stale_access.tcl]

set_thread_count 4
set folder $::env(PROBE_DIR)
file mkdir $folder
set summary [open $folder/probe.rpt w]
fconfigure $summary -buffering line

read_db $::env(PROBE_DB)
set block [ord::get_db_block]
puts $summary "database: $::env(PROBE_DB)"

# fill and pin access around the pin that stopped run r15
set fillers 0
foreach inst [$block getInsts] {
  if {[string match {FILLER*} [[$inst getMaster] getName]] || [string match {DECAP*} [[$inst getMaster] getName]]} {
    incr fillers
  }
}
puts $summary "fill cells: $fillers, fill shapes: [llength [$block getFills]], obstructions: [llength [$block getObstructions]]"
set inst [$block findInst {u_merge.g_region\[0\].held_q\[53\]_reg}]
lassign [$inst getLocation] inst_x inst_y
puts $summary "[$inst getName] at ($inst_x $inst_y), pin access index [$inst getPinAccessIdx]"
foreach iterm [$inst getITerms] {
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set points {}
  foreach ap [$iterm getPrefAccessPoints] {
    lassign [$ap getPoint] x y
    lappend points "[[$ap getLayer] getName] ([expr {$x + $inst_x}] [expr {$y + $inst_y}])"
  }
  puts $summary "  [[$iterm getMTerm] getName] on [$net getName], access point [join $points {, }]"
}

# every access point that the database holds, by master pin
set stored {}
foreach ap [$block getAccessPoints] {
  set mpin [$ap getMPin]
  if {$mpin ne "NULL"} {
    set mterm [$mpin getMTerm]
    dict lappend stored "[[$mterm getMaster] getName]/[$mterm getName]" {*}[$ap getPoint]
  }
}

set skip {}
if {[info exists ::env(PROBE_NETS)]} {
  set names {}
  set in [open $::env(PROBE_NETS)]
  foreach name [split [read $in] \n] {
    set net [expr {$name eq "" ? "NULL" : [$block findNet $name]}]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend names $name
    }
  }
  close $in
  puts $summary "nets routed again: [llength $names]"

  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    $::env(ROUTE_ADJUSTMENT)
  global_route -start_incremental
  set serial 0
  foreach name $names {
    set net [$block findNet $name]
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    set fresh [odb::dbNet_create $block "probe_reroute_[incr serial]"]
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
    $fresh rename $name
    $fresh setDoNotTouch $held
    dict set skip $name 1
  }
  set overflow [end_incremental_route $folder/congestion.rpt]
  puts $summary "incremental global route overflow: $overflow"
}

# Cuts on pins away from the chosen access point, those among them that
# no access point stored for their master pin, in any orientation, could
# reach (the route stage's narrow scope).
set start [clock seconds]
set stale [stale_access_pins $block $skip]
set grid [$block getGCellGrid]
set die [$block getDieArea]
set stale_nets {}
set stale_pins {}
set unreachable {}
set out [open $folder/stale_access.rpt w]
foreach item $stale {
  lassign $item name pin x y layer
  dict set stale_nets $name 1
  dict set stale_pins $pin 1
  set slash [string last / $pin]
  set owner [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  lassign [$owner getLocation] owner_x owner_y
  set points {}
  foreach {ap_x ap_y} [dict get $stored "[[$owner getMaster] getName]/[string range $pin [expr {$slash + 1}] end]"] {
    lappend points [expr {$ap_x + $owner_x}] [expr {$ap_y + $owner_y}]
  }
  set reach [expr {[worker_without_access [$grid getGridX] [$grid getGridY] $die $x $y $points] ? "none" : "some"}]
  if {$reach eq "none"} {
    lappend unreachable $item
  }
  puts $out "$item $reach"
}
close $out
proc pins_of {items} {
  set pins {}
  foreach item $items {
    dict set pins [lindex $item 1] 1
  }
  return [dict keys $pins]
}
puts $summary "cuts on pins away from the chosen access point: [llength $stale], on [dict size $stale_pins] pins of [dict size $stale_nets] nets ([expr {[clock seconds] - $start}] s)"
puts $summary "pins that no stored access point of the master pin reaches: [llength [pins_of $unreachable]]"
foreach item $unreachable {
  puts $summary "  $item"
}

if {![info exists ::env(PROBE_NETS)]} {
  close $summary
  exit
}
if {[info exists ::env(PROBE_STALE)] && $::env(PROBE_STALE) eq "strip"} {
  dict for {name unused} $stale_nets {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  puts $summary "their wires removed"
}

set threads [expr {[info exists ::env(PROBE_THREADS)] ? $::env(PROBE_THREADS) : 8}]
set_thread_count $threads
puts $summary "detailed_route on $threads threads"
set start [clock seconds]
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $folder/route_drc.rpt -or_seed 1 -verbose 1} message]
set log [utl::teeStringEnd]
set iteration 0
foreach {match count} [regexp -all -inline {Number of violations = (\d+)} $log] {
  puts $summary "router violations after iteration $iteration: $count"
  incr iteration
}
puts $summary "detailed_route [expr {$failed ? "stopped: $message" : "ended"}] after [expr {[clock seconds] - $start}] s"
close $summary
