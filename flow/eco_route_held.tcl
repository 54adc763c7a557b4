# Scratch session of the held route (scope held of flow/eco_route.tcl).
# It reads the hold-repaired design of the ECO from a DEF, makes every net
# outside the route set special, with each shape of its wire as special
# wiring, and routes the route set among them. Special nets are obstacles
# to the router, not nets, so none of their pins enters a worker, and none
# of their wires can move. A session read from the .odb crashed on this
# (the ECO notes of the sign-off tool's help); the DEF comes from the
# stage's own session.
#
# Inputs (environment): HELD_DEF, the design; HELD_NETS, the route set,
# one name a line; HELD_SHAPES, the shapes of every other signal net as
# the stage's session has them (write_net_shapes); HELD_VIAS, the vias'
# boxes; HELD_CORNERS, "LAYER SPACING ..." for the corner check;
# HELD_END_ITER, the router's last iteration or empty; HELD_DIR, this
# attempt's folder. Outputs in HELD_DIR: steps.txt and shapes.txt (the
# route set's new wires), attempt.rpt, route_drc.rpt and, when the route
# fails on held wiring or stands too close to it corner to corner,
# release.txt (held nets to route again, one "NAME<tab>REASON" a line).
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] held_route.tcl]

set dir $::env(HELD_DIR)
file mkdir $dir
set report [open $dir/attempt.rpt w]
proc note {text} {
  global report
  puts $report $text
  flush $report
  puts "held route: $text"
}
proc elapsed {} {
  return "[expr {([clock milliseconds] - $::start) / 1000}] s"
}
set start [clock milliseconds]

# A DEF read from another folder can lose its signal vias with warnings
# only (the sign-off tool's help, ECO notes): any warning or error while
# reading stops the attempt, and the wires read must equal the stage's.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
utl::teeStringBegin
set failed [catch {read_def $::env(HELD_DEF)} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "read_def $::env(HELD_DEF): $message"
}
set warnings [regexp -all -inline -line {^.*\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $log]
if {[llength $warnings] > 0} {
  error "read_def $::env(HELD_DEF) warned, so its wires cannot be trusted:\n[join [lrange $warnings 0 19] \n]"
}
set block [ord::get_db_block]
note "design read from the DEF in [elapsed], no warning"

set route_set [dict create]
set in [open $::env(HELD_NETS)]
foreach name [split [read $in] \n] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    error "net $name of the route set is not a signal net of the DEF"
  }
  dict set route_set $name 1
}
close $in

proc same_file {a b} {
  set fa [open $a]
  set fb [open $b]
  set line 0
  while {1} {
    set na [gets $fa la]
    set nb [gets $fb lb]
    incr line
    if {$na < 0 && $nb < 0} {
      break
    }
    if {$na < 0 || $nb < 0 || $la ne $lb} {
      close $fa
      close $fb
      return "line $line: [string range $la 0 300] | [string range $lb 0 300]"
    }
  }
  close $fa
  close $fb
  return ""
}

set count [write_net_shapes $block $dir/held_read.txt $route_set]
set differ [same_file $::env(HELD_SHAPES) $dir/held_read.txt]
if {$differ ne ""} {
  error "the wires read from the DEF differ from the stage's: $differ"
}
note "wires of the $count held nets as read equal the stage's ([elapsed])"

# the route set is routed anew: nets released from the held set lose
# their wires here
set cleared 0
dict for {name -} $route_set {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}

set shapes 0
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $route_set [$net getName]]} {
    continue
  }
  incr shapes [make_held $block $net]
  incr held
}
set count [write_net_shapes $block $dir/held_special.txt $route_set 1]
set differ [same_file $::env(HELD_SHAPES) $dir/held_special.txt]
if {$differ ne ""} {
  error "the held nets' special wiring differs from their wires: $differ"
}
note "held: $held nets made special with $shapes shapes, equal to their wires ([elapsed]); route set: [dict size $route_set] nets, $cleared wires removed"

set_thread_count $::env(ECO_ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
utl::teeStringBegin
set failed [catch {global_route -allow_congestion -verbose -congestion_report_file $dir/congestion.rpt} message]
set log [utl::teeStringEnd]
if {$failed} {
  error "global route: $message"
}
if {![regexp -line {^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)\s*$} $log -> overflow]} {
  error "the global route printed no congestion total"
}
regexp {Routed nets: (\d+)} $log -> routed
note "global route: $routed nets, overflow $overflow ([elapsed])"
if {$routed != [dict size $route_set]} {
  note "global route: routed $routed nets for a route set of [dict size $route_set]"
}

# The held shapes that cover a pin, or that hold a violation at the end,
# name the nets to release; the stage routes again with them.
proc held_nets_near {block box layers halo} {
  lassign $box x1 y1 x2 y2
  set x1 [expr {$x1 - $halo}]
  set y1 [expr {$y1 - $halo}]
  set x2 [expr {$x2 + $halo}]
  set y2 [expr {$y2 + $halo}]
  set found {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set names [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
        } else {
          set names [list [[$sbox getTechLayer] getName]]
        }
        set on 0
        foreach name $names {
          if {$name in $layers} {
            set on 1
          }
        }
        if {$on && [$sbox xMin] < $x2 && [$sbox xMax] > $x1 && [$sbox yMin] < $y2 && [$sbox yMax] > $y1} {
          lappend found [$net getName]
          break
        }
      }
    }
  }
  return [lsort -unique $found]
}

set halo [[[[$block getDb] getTech] findLayer M2] getPitch]
# An attempt that the stage may follow with another ends after
# HELD_END_ITER iterations: a short with a held shape, which the router
# cannot move, stays to the last of its 64 (run r22.1: 56 violations,
# from iteration 8 on, on held M2 wires over new cells' pins).
set end_iter {}
if {$::env(HELD_END_ITER) ne ""} {
  set end_iter [list -droute_end_iter $::env(HELD_END_ITER)]
  note "detailed route ends after $::env(HELD_END_ITER) iterations"
}
utl::teeStringBegin
set failed [catch {detailed_route -output_drc $dir/route_drc.rpt -output_maze $dir/maze.log \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1 {*}$end_iter} message]
set log [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $log]
set iteration 0
foreach {match count} $counts {
  note "router violations after iteration $iteration: $count"
  incr iteration
}
if {$failed} {
  note "detailed_route stopped after [elapsed]: $message"
  if {[regexp {Pin (\S+) does not have access point} "$message\n$log" -> pin]} {
    # the held nets whose shapes lie on the pin, on its layer and the
    # layers next to it, within one M2 pitch
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    set layers {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set layer [$geometry getTechLayer]
        lappend layers [$layer getName]
        foreach next [list [$layer getUpperLayer] [$layer getLowerLayer]] {
          if {$next ne "NULL"} {
            lappend layers [$next getName]
            foreach far [list [$next getUpperLayer] [$next getLowerLayer]] {
              if {$far ne "NULL" && [$far getType] eq "ROUTING"} {
                lappend layers [$far getName]
              }
            }
          }
        }
      }
    }
    set layers [lsort -unique $layers]
    set bbox [$iterm getBBox]
    set nets [held_nets_near $block [list [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]] $layers $halo]
    set out [open $dir/release.txt w]
    foreach name $nets {
      puts $out "$name\tpin $pin without access point (DRT-1231), held shapes on [join $layers ,] within [expr {$halo}] of it"
    }
    close $out
    note "pin $pin has no access point; held nets with shapes over it: [llength $nets]"
  }
  error "detailed_route stopped: $message"
}
if {[llength $counts] == 0} {
  error "detailed_route reported no violation count"
}
set violations [lindex $counts end]
note "detailed route: [elapsed], $violations violations at the end"
if {$violations != 0} {
  # each violation's sources name the nets whose shapes meet in it
  set in [open $dir/route_drc.rpt]
  set text [read $in]
  close $in
  set out [open $dir/release.txt w]
  set released {}
  foreach {match sources} [regexp -all -inline -line {^\s*srcs:\s*(.*)$} $text] {
    # names keep their backslashes: split on blanks, not as a Tcl list
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set source [string range $source 4 end]
      }
      set net [$block findNet $source]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND} &&
          $source ni $released} {
        lappend released $source
        puts $out "$source\tits held shapes meet a routed net in a violation that the router left"
      }
    }
  }
  close $out
  note "held nets in the violations left: [llength $released]"
  error "detailed_route ended with $violations violations, see $dir/route_drc.rpt"
}

set open_nets {}
dict for {name -} $route_set {
  set net [$block findNet $name]
  if {[$net getWire] eq "NULL" && [$net getTermCount] > 1} {
    lappend open_nets $name
  }
}
if {[llength $open_nets] > 0} {
  error "route set nets without wires after routing: [lrange $open_nets 0 19]"
}

write_net_steps $block [dict keys $route_set] $dir/steps.txt
set out [open $dir/shapes.txt w]
foreach name [lsort [dict keys $route_set]] {
  set wire [[$block findNet $name] getWire]
  puts $out "$name\t[expr {$wire eq "NULL" ? "" : [join [wire_shapes $wire] {;}]}]"
}
close $out
note "route set written ([elapsed])"

# The router does not check its wires corner to corner against the held
# ones (run r22.2); the held nets that stand too close go in the next
# attempt (flow/held_corners.py).
set layers {}
foreach {layer spacing} $::env(HELD_CORNERS) {
  lappend layers --layer $layer $spacing
}
set summary [exec python3 [file join [file dirname [info script]] held_corners.py] \
  --held $::env(HELD_SHAPES) --routed $dir/shapes.txt --vias $::env(HELD_VIAS) {*}$layers \
  --out $dir/release.txt]
note "corners against held wires ($::env(HELD_CORNERS)): $summary"
if {[file size $dir/release.txt] > 0} {
  error "routed wires stand corner to corner under the spacing with held wires, see $dir/release.txt"
}
file delete $dir/release.txt
close $report
