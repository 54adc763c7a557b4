set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl
source $flow_dir/incremental_route.tcl

set_thread_count 4
set design $::env(DESIGN)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
suppress_message STA 1212

# One corner per session. With both loaded, a divided clock takes the slow
# corner's latency at the fast corner too, and hold repair chases misses
# that sign-off does not see.
set step $::env(ECO_STEP)
set corner $::env(ECO_CORNER)
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)

# Extraction rewrites the wires of every net in memory, so a session that
# extracts never writes the database or routes.
set spef $::env(ECO_SPEF)
if {$step eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
}
read_spef -corner $corner $spef

# worst slack, total negative slack and failing endpoints in ps
set tag $::env(ECO_TAG)
set summary [open $reports/timing.rpt a]
foreach {check side} {hold min setup max} {
  puts $summary [format "%-6s %-3s %-6s %9.2f %10.2f %6d" $tag $corner $check \
    [sta::worst_slack -$side] [sta::total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}
puts $summary [format "%-6s %-3s %-6s %9.2f %10s %6d" $tag $corner slew \
  [sta::max_slew_check_slack] - [sta::max_slew_violation_count]]
close $summary
report_checks -path_delay min -group_path_count 20 -format end > $reports/hold_${tag}_$corner.rpt
report_checks -path_delay max -group_path_count 20 -format end > $reports/setup_${tag}_$corner.rpt
report_check_types -max_slew -violators > $reports/slew_${tag}_$corner.rpt
if {$step ne "repair"} {
  exit
}

# clock generator cells stay as built: the root clock gates, and the
# forwarded clock's flop and buffer, with the nets that they drive
set clock_cells [get_cells -quiet {u_clkgen.u_div*_gate.u_cell u_clkgen.aclk_q* u_clkgen.u_aclk_buf.u_cell}]
puts "clock generator cells kept: [llength $clock_cells]"
foreach cell $clock_cells {
  set_dont_touch $cell
  foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set_dont_touch $net
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set inst [get_cells -of_objects $load]
      if {[string match INV* [get_property $inst ref_name]]} {
        set_dont_touch [get_nets -of_objects [get_pins -of_objects $inst -filter "direction == output"]]
      }
    }
  }
}

# masters and places before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set guides_before {}
foreach net [$block getNets] {
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  dict set guides_before [$net getName] $boxes
}

# The incremental session starts from no global routes of its own, so it
# gives new guides only to the nets that the repair and the legalizer
# mark, and every other net keeps its guides.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5

# only new and resized cells move
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lsearch -exact $changed $inst] < 0
      && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    lappend moved $inst
  }
}
set removed {}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    lappend removed "$name [lindex $record 0]"
  }
}

# every net on a changed or moved cell loses its wires (all others lose
# theirs before routing, below)
set nets {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
}
foreach net $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
end_incremental_route $reports/congestion.rpt

utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}
global_connect

# New global routes or lost wires on any other net would send the router
# over the whole design.
set touched {}
foreach inst [concat $changed $moved] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
set regrouted {}
set unwired {}
set strays {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
  set old [expr {[dict exists $guides_before $name] ? [dict get $guides_before $name] : {}}]
  set new_guides [expr {$boxes ne $old}]
  set no_wire [expr {[$net getWire] eq "NULL" && [$net getTermCount] > 1}]
  if {$new_guides} {
    lappend regrouted $name
  }
  if {$no_wire} {
    lappend unwired $name
  }
  if {($new_guides || $no_wire) && ![dict exists $touched $name]} {
    lappend strays $name
  }
}

set out [open $reports/eco.rpt w]
puts $out "new or resized cells: [llength $changed]"
foreach inst $changed {
  set name [$inst getName]
  set was [expr {[dict exists $before $name] ? [lindex [dict get $before $name] 0] : "new"}]
  lassign [$inst getLocation] x y
  puts $out [format "  %-56s %-24s %-24s %9.3f %9.3f" $name $was [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
puts $out "cells removed: [llength $removed]"
foreach line $removed {
  puts $out "  $line"
}
puts $out "other cells moved: [llength $moved]"
foreach inst $moved {
  puts $out "  [$inst getName]"
}
puts $out "nets with new guides: [llength $regrouted]"
puts $out "nets without wires after the repair: [llength $unwired]"
foreach name [lsort $unwired] {
  puts $out "  $name"
}
puts $out "other nets with new guides or without wires: [llength $strays]"
foreach name [lrange $strays 0 49] {
  puts $out "  $name"
}
close $out
# Global routing may move a few untouched nets out of the new cells' way;
# they are listed above, and the routing below rebuilds every wire anyway.

# With nothing changed, the routed database goes on as it came.
if {[llength $changed] == 0 && [llength $moved] == 0 && [llength $removed] == 0} {
  file copy -force $::env(ECO_DB) $::env(ECO_OUT)
  exit
}

# Routing. Run r13 routed only the nets that the repair and the legalizer
# touched, keeping every other net's wires: the new cells sat in free
# sites under those wires, the router kept them, and it ended its first
# iterations at 592 and 422 spacing violations on M1 and M2 around the new
# cells (16 minutes an iteration, since each walks the whole die) and then
# stopped with DRT-1231 on a neighbour's pin. The whole routing of the same
# database had converged in five iterations (44 minutes). So every signal
# wire is rebuilt from the global routes: the untouched nets keep their
# guides, only the touched nets got new ones above.
set rebuilt 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rebuilt
  }
}
set out [open $reports/eco.rpt a]
puts $out "nets whose wires are rebuilt from their guides: $rebuilt"
close $out

# The router can stop with DRT-1231 (a pin without an access point). That
# pin's cell then loses the wires of all its nets again, and the router
# runs again, up to three times.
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
  set out [open $reports/eco.rpt a]
  puts $out "router attempt $attempt stopped with DRT-1231 on $inst_name; its nets lose their wires"
  close $out
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set log ""
}
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
set out [open $reports/eco.rpt a]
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

write_db $::env(ECO_OUT)
