# Scope held of the ECO's route stage (flow/eco_route.tcl). The stage's
# session removes the changed nets' wires and writes the design as a DEF;
# a scratch session (flow/eco_route_held.tcl) routes the changed nets with
# every other net held as special wiring; the stage then builds the
# changed nets' wires from the scratch session's and leaves every other
# wire as it was.
#
# Held nets whose wires touch a new cell are released before routing
# (flow/held_conflicts.py). Should a held wire stop the router (a changed
# net's pin that has no access point among the held shapes, or a
# violation that the router left on a held shape), or stand corner to
# corner too close to a routed wire (flow/held_corners.py), the scratch
# session names the held nets whose shapes are there; those nets are released, that is routed anew with the
# changed nets, and the route is made again in a new scratch session, up
# to HELD_ATTEMPTS sessions. Each released net and its reason go into the
# route report.

set held_script_dir [file dirname [file normalize [info script]]]

proc held_same_file {a b} {
  set fa [open $a]
  set fb [open $b]
  set line 0
  set differ ""
  while {1} {
    set na [gets $fa la]
    set nb [gets $fb lb]
    incr line
    if {$na < 0 && $nb < 0} {
      break
    }
    if {$na < 0 || $nb < 0 || $la ne $lb} {
      set differ "line $line: [string range $la 0 300] | [string range $lb 0 300]"
      break
    }
  }
  close $fa
  close $fb
  return $differ
}

# Writes what flow/held_conflicts.py reads besides the held shapes: each
# via's boxes, each layer's minimum spacing, and each new cell's pin and
# obstruction boxes on routing and cut layers, in the design's coordinates.
# A pin's boxes must span the pin's own bounding box as the database
# gives it, which checks the placement transform.
proc write_new_cell_geometry {block cells_file path} {
  set tech [[$block getDb] getTech]
  set out [open $path w]
  foreach via [concat [$tech getVias] [$block getVias]] {
    foreach box [$via getBoxes] {
      puts $out "via [$via getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  set layers {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT} && [$layer getSpacing] > 0} {
      puts $out "spacing [$layer getName] [$layer getSpacing]"
      lappend layers [$layer getName]
    }
  }
  set in [open $cells_file]
  set cells 0
  foreach name [split [read $in] \n] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "new cell $name is not in the database"
    }
    incr cells
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    lassign [$inst getLocation] lx ly
    set orient [$inst getOrient]
    set boxes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "(none)" : [$net getName]}]
      set span {}
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          lappend boxes [list pin $net_name $box]
          set placed [held_place_box $box $orient $lx $ly $width $height]
          if {$span eq ""} {
            set span $placed
          } else {
            lassign $span a b c d
            lassign $placed e f g h
            set span [list [expr {min($a, $e)}] [expr {min($b, $f)}] [expr {max($c, $g)}] [expr {max($d, $h)}]]
          }
        }
      }
      set bbox [$iterm getBBox]
      set expected [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
      if {$span ne "" && $span ne $expected} {
        error "new cell $name, pin [[$iterm getMTerm] getName]: placed boxes span $span, the database gives $expected ($orient)"
      }
    }
    foreach box [$master getObstructions] {
      lappend boxes [list obstruction - $box]
    }
    foreach item $boxes {
      lassign $item kind net_name box
      if {[$box isVia]} {
        error "new cell $name: a via in its master's geometry, which the held route does not read"
      }
      set layer [[$box getTechLayer] getName]
      if {$layer ni $layers} {
        continue
      }
      puts $out "cell $name $kind $net_name $layer [join [held_place_box $box $orient $lx $ly $width $height]]"
    }
  }
  close $in
  close $out
  return $cells
}

# a master's box placed at the instance's location in its orientation
proc held_place_box {box orient lx ly width height} {
  set x1 [$box xMin]
  set y1 [$box yMin]
  set x2 [$box xMax]
  set y2 [$box yMax]
  switch $orient {
    R0 { return [list [expr {$lx + $x1}] [expr {$ly + $y1}] [expr {$lx + $x2}] [expr {$ly + $y2}]] }
    MX { return [list [expr {$lx + $x1}] [expr {$ly + $height - $y2}] [expr {$lx + $x2}] [expr {$ly + $height - $y1}]] }
    MY { return [list [expr {$lx + $width - $x2}] [expr {$ly + $y1}] [expr {$lx + $width - $x1}] [expr {$ly + $y2}]] }
    R180 { return [list [expr {$lx + $width - $x2}] [expr {$ly + $height - $y2}] [expr {$lx + $width - $x1}] [expr {$ly + $height - $y1}]] }
    default { error "orientation $orient is not handled" }
  }
}

proc route_held {block changed stage reports} {
  set start [clock milliseconds]
  set dir $stage/held
  file delete -force $dir
  file mkdir $dir
  set route_set [dict create]
  set unwired 0
  foreach net $changed {
    dict set route_set [$net getName] 1
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr unwired
    }
  }
  write_def $dir/design.def
  set script [file join $::held_script_dir eco_route_held.tcl]

  # Held wires that touch a new cell go before any routing: the router
  # checks no fixed shape against another (flow/held_conflicts.py).
  set released [dict create]
  set cells [write_new_cell_geometry $block $::env(CELLS_IN) $dir/new_cells.txt]
  set ::env(HELD_VIAS) $dir/new_cells.txt
  write_net_shapes $block $dir/held_before.txt $route_set
  set summary [exec python3 [file join $::held_script_dir held_conflicts.py] --shapes $dir/held_before.txt \
    --geometry $dir/new_cells.txt --out $dir/release_cells.txt]
  puts "held route: $cells new cells; $summary"
  set in [open $dir/release_cells.txt]
  foreach line [split [read $in] \n] {
    if {$line ne ""} {
      lassign [split $line \t] name reason
      dict set released $name "before routing: $reason"
    }
  }
  close $in
  set touching [dict size $released]
  set uncapped 0
  set attempt 0
  while {1} {
    incr attempt
    set adir $dir/attempt_$attempt
    file mkdir $adir
    set skip [dict merge $route_set $released]
    set out [open $adir/nets.txt w]
    puts $out [join [lsort [dict keys $skip]] \n]
    close $out
    write_net_shapes $block $adir/held.txt $skip
    set ::env(HELD_DEF) $dir/design.def
    set ::env(HELD_NETS) $adir/nets.txt
    set ::env(HELD_SHAPES) $adir/held.txt
    set ::env(HELD_DIR) $adir
    # every attempt but the last ends early, unless the one before it
    # ended early and named no held net
    set last [expr {$attempt >= $::env(HELD_ATTEMPTS) || $uncapped}]
    set ::env(HELD_END_ITER) [expr {$last ? "" : $::env(HELD_END_ITER_EARLY)}]
    puts "held route: attempt $attempt, [dict size $skip] nets to route, log in $adir/attempt.log"
    set failed [catch {exec $::env(OPENROAD_EXE) -exit -no_init $script >& $adir/attempt.log} message]
    if {[file exists $adir/attempt.rpt]} {
      file copy -force $adir/attempt.rpt $reports/route_held_attempt_$attempt.rpt
    }
    if {!$failed} {
      break
    }
    set tail [exec tail -n 20 $adir/attempt.log]
    set fresh {}
    if {[file exists $adir/release.txt]} {
      set in [open $adir/release.txt]
      foreach line [split [read $in] \n] {
        if {$line eq ""} {
          continue
        }
        lassign [split $line \t] name reason
        if {![dict exists $skip $name]} {
          lappend fresh $name $reason
        }
      }
      close $in
    }
    if {[llength $fresh] == 0} {
      if {!$last && [regexp {detailed_route ended with \d+ violations} $tail]} {
        set uncapped 1
        puts "held route: attempt $attempt ended early with violations on routed nets alone; the next runs to the end"
        continue
      }
      error "held route: attempt $attempt failed and named no held net to release:\n$tail"
    }
    if {$attempt >= $::env(HELD_ATTEMPTS)} {
      error "held route: attempt $attempt of $::env(HELD_ATTEMPTS) failed, [expr {[llength $fresh] / 2}] more held nets named:\n$tail"
    }
    foreach {name reason} $fresh {
      dict set released $name "attempt $attempt: $reason"
    }
    puts "held route: attempt $attempt failed; [expr {[llength $fresh] / 2}] held nets released"
  }

  # the splice: the route set's wires from the scratch session
  set in [open $adir/steps.txt]
  set spliced 0
  foreach line [split [read $in] \n] {
    if {$line eq ""} {
      continue
    }
    set tab [string first \t $line]
    set name [string range $line 0 [expr {$tab - 1}]]
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $skip $name]} {
      error "held route: the scratch session routed $name, which is not in the route set"
    }
    wire_encode $block $net [string range $line [expr {$tab + 1}] end]
    incr spliced
  }
  close $in
  if {$spliced != [dict size $skip]} {
    error "held route: $spliced wires spliced for a route set of [dict size $skip]"
  }
  set out [open $dir/shapes_spliced.txt w]
  foreach name [lsort [dict keys $skip]] {
    set wire [[$block findNet $name] getWire]
    puts $out "$name\t[expr {$wire eq "NULL" ? "" : [join [wire_shapes $wire] {;}]}]"
  }
  close $out
  set differ [held_same_file $adir/shapes.txt $dir/shapes_spliced.txt]
  if {$differ ne ""} {
    error "held route: the spliced wires differ from the scratch session's: $differ"
  }
  write_net_shapes $block $dir/held_after.txt $skip
  set differ [held_same_file $adir/held.txt $dir/held_after.txt]
  if {$differ ne ""} {
    error "held route: a held net's wire changed in the splice: $differ"
  }

  set open_nets {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [$net getTermCount] > 1} {
      lappend open_nets [$net getName]
    }
  }
  if {[llength $open_nets] > 0} {
    error "nets without wires after routing: [lrange $open_nets 0 19]"
  }

  set in [open $adir/attempt.rpt]
  set lines [split [string trim [read $in]] \n]
  close $in
  set out [open $reports/route.rpt w]
  puts $out "scope: held"
  puts $out "changed nets: [llength $changed]"
  puts $out "wires removed: $unwired"
  puts $out "scratch sessions: $attempt"
  puts $out "released nets: [dict size $released] ($touching before routing, whose wires touch one of $cells new cells; [expr {[dict size $released] - $touching}] named by the router)"
  dict for {name reason} $released {
    puts $out "  released: $name: $reason"
  }
  puts $out "nets routed: [dict size $skip]"
  foreach line $lines {
    puts $out $line
  }
  puts $out "spliced: $spliced wires, equal to the scratch session's; every other wire unchanged"
  puts $out "route time: [expr {([clock milliseconds] - $start) / 1000}] s"
  close $out
}
