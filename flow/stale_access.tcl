# Lists the pins where a kept wire of their own net was cut on the pin
# shape, away from the pin's access point. A repair pass of detailed_route
# takes such a pin into each worker whose box holds the cut, and stops with
# DRT-1231 when that box holds none of the pin's access points. Workers are
# 7 gcells square at offsets of 0 to -6 gcells. Only the access point that
# the last routing chose is kept in the database, so a listed pin may still
# have another one inside the box. Returns a list of {net pin x y layer},
# one for each such cut, so a pin may stand in it more than once.
proc stale_access_pins {block {skip {}}} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $skip [$net getName]]} {
      continue
    }

    # pin shapes and access points of the net
    set pins {}
    foreach iterm [$net getITerms] {
      set aps {}
      lassign [[$iterm getInst] getLocation] inst_x inst_y
      foreach ap [$iterm getPrefAccessPoints] {
        lassign [$ap getPoint] ap_x ap_y
        lappend aps [expr {$ap_x + $inst_x}] [expr {$ap_y + $inst_y}]
      }
      if {[llength $aps] == 0} {
        continue
      }
      set shapes {}
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer rect
        lappend shapes [$layer getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
      }
      lappend pins $iterm $shapes $aps
    }
    if {[llength $pins] == 0} {
      continue
    }

    # Wire ends without extension, where the router cut a segment (a zero
    # extension in the database). The router reads them back as cut ends,
    # which it matches to the pins under them.
    set points {}
    $decoder begin [$net getWire]
    set layer ""
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
          || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
        set layer [[$decoder getLayer] getName]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0} {
          dict set points [list $layer $x $y] 1
        }
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
        set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
        set layer [[$via getTopLayer] getName]
      }
    }
    if {[dict size $points] == 0} {
      continue
    }

    foreach {iterm shapes aps} $pins {
      foreach point [dict keys $points] {
        lassign $point layer x y
        set on_pin 0
        foreach {shape_layer x0 y0 x1 y1} $shapes {
          if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            set on_pin 1
            break
          }
        }
        if {!$on_pin} {
          continue
        }
        if {[worker_without_access $grid_x $grid_y $die $x $y $aps]} {
          lappend found [list [$net getName] "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $x $y $layer]
        }
      }
    }
  }
  return $found
}

# The coordinate ranges of the workers that hold a coordinate, on one
# axis of a uniform gcell grid. A coordinate on a gcell edge lies in the
# workers on both sides.
proc worker_spans {grid coordinate limit offset} {
  set count [llength $grid]
  set origin [lindex $grid 0]
  set step [expr {[lindex $grid 1] - $origin}]
  set cell [expr {min(($coordinate - $origin) / $step, $count - 1)}]
  set cells [list $cell]
  if {$cell > 0 && $coordinate == $origin + $cell * $step} {
    lappend cells [expr {$cell - 1}]
  }
  set spans {}
  foreach cell $cells {
    set first [expr {int(floor(double($cell - $offset) / 7)) * 7 + $offset}]
    set last [expr {min($first + 6, $count - 1)}]
    set first [expr {max($first, 0)}]
    set high [expr {$last + 1 < $count ? $origin + ($last + 1) * $step : $limit}]
    lappend spans [list [expr {$origin + $first * $step}] $high]
  }
  return $spans
}

proc worker_without_access {grid_x grid_y die x y aps} {
  foreach offset {0 -1 -2 -3 -4 -5 -6} {
    foreach span_x [worker_spans $grid_x $x [$die xMax] $offset] {
      foreach span_y [worker_spans $grid_y $y [$die yMax] $offset] {
        lassign $span_x x0 x1
        lassign $span_y y0 y1
        set reached 0
        foreach {ap_x ap_y} $aps {
          if {$ap_x >= $x0 && $ap_x <= $x1 && $ap_y >= $y0 && $ap_y <= $y1} {
            set reached 1
            break
          }
        }
        if {!$reached} {
          return 1
        }
      }
    }
  }
  return 0
}

# The access points that the database holds for each master pin, over
# all of its access classes, as offsets from the instance's origin: a
# dict from master/pin to a flat list of x y. The router gives a pin only
# the points of the instance's own class (FlexDRWorker::initNet_term_helper
# takes every point of pin access index getPinAccessIdx, offset by the
# instance's origin, and stops with DRT-1231 when none lies in the
# worker's box), but the database's interface gives no class of a point,
# so this is a superset of what the router gives: a pin that none of
# these points reaches surely stops a worker that holds its cut. The
# points that the instances of one class chose are no better: an
# instance's chosen point is mostly the same for its whole class.
proc stored_access_points {block} {
  set stored [dict create]
  foreach ap [$block getAccessPoints] {
    set mpin [$ap getMPin]
    if {$mpin ne "NULL"} {
      set mterm [$mpin getMTerm]
      dict lappend stored "[[$mterm getMaster] getName]/[$mterm getName]" {*}[$ap getPoint]
    }
  }
  return $stored
}

# The cuts (items of stale_access_pins) of pins that some worker position
# over the cut holds without any stored point of the master pin.
proc unreachable_pins {block stale stored} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set die [$block getDieArea]
  set found {}
  foreach item $stale {
    lassign $item name pin x y layer
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "cut pin $pin: no such instance"
    }
    set key "[[$inst getMaster] getName]/[string range $pin [expr {$slash + 1}] end]"
    if {![dict exists $stored $key]} {
      error "cut pin $pin: the database holds no access point of $key"
    }
    lassign [$inst getLocation] inst_x inst_y
    set aps {}
    foreach {ap_x ap_y} [dict get $stored $key] {
      lappend aps [expr {$ap_x + $inst_x}] [expr {$ap_y + $inst_y}]
    }
    if {[worker_without_access $grid_x $grid_y $die $x $y $aps]} {
      lappend found $item
    }
  }
  return $found
}

# The cuts (items of stale_access_pins) that lie within one worker (7
# gcells) of the global-route guides of the given nets. After its first
# pass, which covers the die once at offset 0, the router opens workers
# only around violations, and the ECO's violations come from the new
# wires; a cut far from them is met only by the first pass, as in the
# route of 1.0 that made it.
proc cuts_near_guides {block stale nets} {
  set grid [$block getGCellGrid]
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
  set reach_x [expr {7 * ([lindex $grid_x 1] - [lindex $grid_x 0])}]
  set reach_y [expr {7 * ([lindex $grid_y 1] - [lindex $grid_y 0])}]
  set boxes {}
  foreach net $nets {
    set guides [$net getGuides]
    if {[llength $guides] == 0 && [$net getTermCount] > 1} {
      error "net [$net getName] has no global-route guides"
    }
    foreach guide $guides {
      set box [$guide getBox]
      lappend boxes [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]
    }
  }
  set found {}
  foreach item $stale {
    lassign $item name pin x y layer
    foreach {x0 y0 x1 y1} $boxes {
      if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
        lappend found $item
        break
      }
    }
  }
  return $found
}
