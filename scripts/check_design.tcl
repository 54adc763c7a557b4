set root [file dirname [file dirname [file normalize [info script]]]]

proc stop {text} {
  foreach channel [expr {[info exists ::report] ? [list stdout $::report] : "stdout"}] {
    puts $channel "ERROR $text"
    puts $channel "design check: cannot judge"
  }
  exit 1
}

foreach name {ODB STAGE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not given"
  }
}
set stage $::env(STAGE)
if {$stage ni {place final}} {
  stop "STAGE is $stage, not place or final"
}
set report_path $root/build/targets/design_$stage.rpt
if {[info exists ::env(REPORT)] && $::env(REPORT) ne ""} {
  set report_path $::env(REPORT)
}
file mkdir [file dirname $report_path]
set report [open $report_path w]

set failures 0
proc line {text} {
  puts $text
  puts $::report $text
}
proc judge {passed text} {
  if {$passed} {
    line "PASS $text"
  } else {
    line "FAIL $text"
    incr ::failures
  }
}

if {[catch {read_db $::env(ODB)} message]} {
  stop "cannot read $::env(ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "$::env(ODB) holds no block"
}
set dbu [$block getDbUnitsPerMicron]
line "database $::env(ODB), stage $stage"

# instances by kind
set cells 0
set buffers_ties 0
set slvt 0
set taps 0
set spacers 0
set macros 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  switch [$master getType] {
    CORE_WELLTAP {
      incr taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    CORE_SPACER {
      incr spacers
      continue
    }
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
    if {$name ni $unknown} {
      lappend unknown $name
    }
    continue
  }
  incr cells
  if {[regexp {^(BUFx|HB[0-9]xp|TIEHI|TIELO)} $name]} {
    incr buffers_ties
  }
  set cell_area [expr {$cell_area + $area}]
  if {$flavour eq "SL"} {
    incr slvt
  }
}
if {[llength $unknown]} {
  stop "masters of no known threshold flavour: [join [lrange $unknown 0 9] {, }]"
}
if {$cells == 0} {
  stop "no standard cells in the database"
}
line "standard cells $cells, SLVT $slvt, taps $taps, fill and decap $spacers, macros $macros"
# the layout's counterpart of sign-off's size figure, which counts the
# synthesis netlist without buffers and ties
line "standard cells without buffers (BUFx*, HB*xp*) and ties (TIEHI*, TIELO*) [expr {$cells - $buffers_ties}]"

# SLVT share of the standard cells
set slvt_limit 32.0
set slvt_share [expr {100.0 * $slvt / $cells}]
judge [expr {$slvt_share <= $slvt_limit}] [format "slvt_share %.2f%% (%d of %d cells), limit %.0f%%" \
  $slvt_share $slvt $cells $slvt_limit]

# L-shaped core, drawn as a polygon or as a rectangle less a blocked notch
proc shoelace {points} {
  set sum 0.0
  set count [llength $points]
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % $count}]] x1 y1
    set sum [expr {$sum + double($x0) * $y1 - double($x1) * $y0}]
  }
  expr {abs($sum) / 2}
}
set vector [[$block getCoreAreaPolygon] getPoints]
set points {}
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [$point getX] [$point getY]]
}
if {[llength $points] > 1 && [lindex $points 0] eq [lindex $points end]} {
  set points [lrange $points 0 end-1]
}
set core_area [expr {[shoelace $points] / $dbu / $dbu}]

# the polygon follows the rows, so it has a point at every row edge
set count [llength $points]
set corners {}
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $points [expr {($index + $count - 1) % $count}]] x0 y0
  lassign [lindex $points $index] x1 y1
  lassign [lindex $points [expr {($index + 1) % $count}]] x2 y2
  if {($x1 - $x0) * ($y2 - $y1) != ($y1 - $y0) * ($x2 - $x1)} {
    lappend corners [list $x1 $y1]
  }
}
set points $corners
if {[llength $points] == 4} {
  set core [$block getCoreArea]
  set die [$block getDieArea]
  set notch ""
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMin] == [$die xMin] && [$box yMin] == [$die yMin]} {
      set notch $box
    }
  }
  if {$notch eq ""} {
    stop "the core is a rectangle and no hard blockage covers a notch at the lower-left corner"
  }
  set cut_x [expr {min([$notch xMax], [$core xMax]) - max([$notch xMin], [$core xMin])}]
  set cut_y [expr {min([$notch yMax], [$core yMax]) - max([$notch yMin], [$core yMin])}]
  if {$cut_x > 0 && $cut_y > 0} {
    set core_area [expr {$core_area - double($cut_x) * $cut_y / $dbu / $dbu}]
  }
} elseif {[llength $points] != 6} {
  stop "the core polygon has [llength $points] corners, not an L"
}
if {$core_area <= 0} {
  stop "the core area is empty"
}

# Utilization counts standard cells and macros, but not taps, as the
# floorplan was sized. The figure with taps is printed to compare with the
# flow's own design report.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set with_taps [expr {100.0 * ($cell_area + $macro_area + $tap_area) / $core_area}]
line [format "core %.0f um2, standard cells %.0f um2, macros %.0f um2, taps %.0f um2" \
  $core_area $cell_area $macro_area $tap_area]
line [format "utilization %.2f%% (%.2f%% with taps)" $utilization $with_taps]

# The placed figure must round to the 48% start and may grow by the repair
# cells up to the ceiling of the floorplan check. Clock trees and hold
# repair add cells later, so the final figure is reported only.
if {$stage eq "place"} {
  set config $root/flow/config.mk
  if {[catch {open $config} input]} {
    stop "cannot read $config"
  }
  set text [read $input]
  close $input
  if {![regexp -line {^export CORE_UTILIZATION = (\S+)$} $text -> start]} {
    stop "no CORE_UTILIZATION in $config"
  }
  judge [expr {$start == 48}] "starting_utilization $start%, specified 48%"
  set lowest 47.5
  set highest 65.0
  judge [expr {$utilization >= $lowest && $utilization <= $highest}] \
    [format "utilization %.2f%%, band %.1f%% to %.0f%%" $utilization $lowest $highest]
}

if {$failures} {
  line "design check: $failures failed"
  close $report
  exit 1
}
line "design check: pass"
close $report
exit 0
