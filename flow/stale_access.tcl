# Lists the pins where a kept wire of their own net was cut on the pin
# shape, away from the pin's access point. A repair pass of detailed_route
# takes such a pin into each worker whose box holds the cut, and stops with
# DRT-1231 when that box holds none of the pin's access points. Workers are
# 7 gcells square at offsets of 0 to -6 gcells. Only the access point that
# the last routing chose is kept in the database, so a listed pin may still
# have another one inside the box. Returns a list of {net pin x y layer}.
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
          break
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
