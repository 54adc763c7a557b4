# Wires as shapes and as steps, for the held route of the ECO (scope held
# of flow/eco_route.tcl, and its scratch session flow/eco_route_held.tcl).
#
# The wire decoder's getRect takes output arguments that Tcl cannot pass,
# so a wire's RECT patches are read from its own op codes, and the path
# iterator, which gives segments and vias with their widths and
# extensions, leaves the patches out. A wire whose op codes and decoder
# disagree on the patches, or that holds a mask colour, stops the stage.

set held_decoder [odb::dbWireDecoder]
set held_path_itr [odb::dbWirePathItr]
set held_path [odb::dbWirePath]
set held_path_shape [odb::dbWirePathShape]
set held_encoder [odb::dbWireEncoder]

# op codes of the wire's own encoding: a patch is op 14 and three operands;
# ops 16 and 17 carry a wire's and a via's mask colour
proc wire_raw_rects {wire} {
  set rects {}
  set n [$wire length]
  for {set i 0} {$i < $n} {incr i} {
    set op [expr {[$wire getOpcode $i] & 31}]
    if {$op == 14} {
      lappend rects [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
        [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
      incr i 3
    } elseif {$op in {16 17} && [$wire getData $i] != 0} {
      error "net [[$wire getNet] getName]: mask colour [$wire getData $i] at op $i, which the held route does not carry"
    }
  }
  return $rects
}

proc via_name {via} {
  return [$via getName]
}

# The steps of a wire, one list per op, in order, which wire_encode
# replays:
#   path LAYER TYPE RULE | junction JID TYPE RULE | short JID LAYER TYPE RULE
#   vwire JID LAYER TYPE RULE | point X Y JID | point_ext X Y EXT JID
#   via NAME JID | tech_via NAME JID | rect DX1 DY1 DX2 DY2 LAYER X Y
#   iterm INST/PIN | bterm NAME
# RULE is a layer rule's non-default rule and layer, or "-". A patch
# carries its layer and the point that it hangs on, for wire_shapes.
proc wire_steps {wire} {
  global held_decoder
  set rects [wire_raw_rects $wire]
  set dec $held_decoder
  $dec begin $wire
  set steps {}
  set points [dict create]
  set layer ""
  set x ""
  set y ""
  set rect_index 0
  while {1} {
    set op [$dec next]
    if {$op == $odb::dbWireDecoder_END_DECODE} {
      break
    }
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION ||
        $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set layer [$dec getLayer]
      set type [$dec getWireType]
      set rule "-"
      if {[$dec peek] == $odb::dbWireDecoder_RULE} {
        $dec next
        set layer_rule [$dec getRule]
        set rule [list [[$layer_rule getNonDefaultRule] getName] [[$layer_rule getLayer] getName]]
      }
      if {$op == $odb::dbWireDecoder_PATH} {
        lappend steps [list path [$layer getName] $type $rule]
      } elseif {$op == $odb::dbWireDecoder_JUNCTION} {
        set junction [$dec getJunctionValue]
        lappend steps [list junction $junction $type $rule]
        # a branch starts at the junction's point, on its layer
        lassign [dict get $points $junction] x y
      } elseif {$op == $odb::dbWireDecoder_SHORT} {
        lappend steps [list short [$dec getJunctionValue] [$layer getName] $type $rule]
      } else {
        lappend steps [list vwire [$dec getJunctionValue] [$layer getName] $type $rule]
      }
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lassign [$dec getPoint] x y
      set jid [$dec getJunctionId]
      dict set points $jid [list $x $y]
      lappend steps [list point $x $y $jid]
    } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
      lassign [$dec getPoint_ext] x y ext
      set jid [$dec getJunctionId]
      dict set points $jid [list $x $y]
      lappend steps [list point_ext $x $y $ext $jid]
    } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
      if {$op == $odb::dbWireDecoder_VIA} {
        set via [$dec getVia]
        set kind via
      } else {
        set via [$dec getTechVia]
        set kind tech_via
      }
      set jid [$dec getJunctionId]
      dict set points $jid [list $x $y]
      lappend steps [list $kind [$via getName] $jid]
      # the path goes on from the via's other layer
      if {[$layer getName] eq [[$via getBottomLayer] getName]} {
        set layer [$via getTopLayer]
      } else {
        set layer [$via getBottomLayer]
      }
    } elseif {$op == $odb::dbWireDecoder_RECT} {
      if {$rect_index >= [llength $rects]} {
        error "net [[$wire getNet] getName]: more patches decoded than its op codes hold"
      }
      lappend steps [concat rect [lindex $rects $rect_index] [$layer getName] $x $y]
      incr rect_index
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$dec getITerm]
      lappend steps [list iterm [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    } elseif {$op == $odb::dbWireDecoder_BTERM} {
      lappend steps [list bterm [[$dec getBTerm] getName]]
    } else {
      error "net [[$wire getNet] getName]: wire op $op is not handled"
    }
  }
  if {$rect_index != [llength $rects]} {
    error "net [[$wire getNet] getName]: [llength $rects] patches in its op codes, $rect_index decoded"
  }
  return $steps
}

# The shapes of a wire, sorted: "LAYER X1 Y1 X2 Y2" for a segment or a
# patch, "via NAME X Y" for a via
proc wire_shapes {wire} {
  global held_path_itr held_path held_path_shape
  set shapes {}
  $held_path_itr begin $wire
  while {[$held_path_itr getNextPath $held_path]} {
    while {[$held_path_itr getNextShape $held_path_shape]} {
      set shape [$held_path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes "via [$via getName] [join [$shape getViaXY]]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  foreach step [wire_steps $wire] {
    if {[lindex $step 0] eq "rect"} {
      lassign $step - dx1 dy1 dx2 dy2 layer x y
      lappend shapes "$layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}]"
    }
  }
  return [lsort $shapes]
}

# The shapes of a net's special wiring, in the same form
proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lappend shapes "via [$via getName] [join [$box getViaXY]]"
      } else {
        lappend shapes "[[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
      }
    }
  }
  return [lsort $shapes]
}

# Writes one line a net, "NAME<tab>shape;shape;...", for every net that
# is not special and not in the dict skip, sorted by name. With special
# set, the nets are those made special by make_held and their special
# wiring is read instead. Returns the number of nets written.
proc write_net_shapes {block path skip {special 0}} {
  set lines {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {[dict exists $skip $name]} {
      continue
    }
    if {$special} {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      lappend lines "$name\t[join [swire_shapes $net] {;}]"
    } else {
      if {[$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      lappend lines "$name\t[expr {$wire eq "NULL" ? "" : [join [wire_shapes $wire] {;}]}]"
    }
  }
  set out [open $path w]
  puts -nonewline $out [join [lsort $lines] \n]
  puts $out ""
  close $out
  return [llength $lines]
}

# Makes a net special, with each shape of its wire as special wiring, and
# removes its wire. Its pins become pins of a special net, which the
# router keeps out of its workers.
proc make_held {block net} {
  set tech [[$block getDb] getTech]
  set wire [$net getWire]
  $net setSpecial
  foreach iterm [$net getITerms] {
    $iterm setSpecial
  }
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set count 0
  foreach shape [wire_shapes $wire] {
    if {[lindex $shape 0] eq "via"} {
      lassign $shape - name x y
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        set via [$block findVia $name]
      }
      if {$via eq "NULL"} {
        error "net [$net getName]: via $name is neither in the technology nor in the design"
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      lassign $shape name x1 y1 x2 y2
      set layer [$tech findLayer $name]
      odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

# Writes the steps of the named nets' wires, one net a line:
# "NAME<tab>STEPS" with STEPS a Tcl list of lists
proc write_net_steps {block names path} {
  set out [open $path w]
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name is not in the database"
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      puts $out "$name\t"
    } else {
      puts $out "$name\t[wire_steps $wire]"
    }
  }
  close $out
}

# Builds a net's wire anew from its steps, as written by write_net_steps
proc wire_encode {block net steps} {
  global held_encoder
  set tech [[$block getDb] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  if {[llength $steps] == 0} {
    return
  }
  set wire [odb::dbWire_create $net]
  set enc $held_encoder
  $enc begin $wire
  set ids [dict create]
  foreach step $steps {
    set kind [lindex $step 0]
    switch $kind {
      path - junction - short - vwire {
        set rule [lindex $step end]
        set layer_rule NULL
        if {$rule ne "-"} {
          lassign $rule ndr_name rule_layer
          set ndr [$block findNonDefaultRule $ndr_name]
          if {$ndr eq "NULL"} {
            set ndr [$tech findNonDefaultRule $ndr_name]
          }
          if {$ndr eq "NULL"} {
            error "net [$net getName]: non-default rule $ndr_name not found"
          }
          set layer_rule [$ndr getLayerRule [$tech findLayer $rule_layer]]
          if {$layer_rule eq "NULL"} {
            error "net [$net getName]: rule $ndr_name has no rule on $rule_layer"
          }
        }
        switch $kind {
          path {
            lassign $step - name type
            if {$layer_rule eq "NULL"} {
              $enc newPath [$tech findLayer $name] $type
            } else {
              $enc newPath [$tech findLayer $name] $type $layer_rule
            }
          }
          junction {
            lassign $step - jid type
            if {$layer_rule eq "NULL"} {
              $enc newPath [dict get $ids $jid] $type
            } else {
              $enc newPath [dict get $ids $jid] $type $layer_rule
            }
          }
          short {
            lassign $step - jid name type
            if {$layer_rule eq "NULL"} {
              $enc newPathShort [dict get $ids $jid] [$tech findLayer $name] $type
            } else {
              $enc newPathShort [dict get $ids $jid] [$tech findLayer $name] $type $layer_rule
            }
          }
          vwire {
            lassign $step - jid name type
            if {$layer_rule eq "NULL"} {
              $enc newPathVirtualWire [dict get $ids $jid] [$tech findLayer $name] $type
            } else {
              $enc newPathVirtualWire [dict get $ids $jid] [$tech findLayer $name] $type $layer_rule
            }
          }
        }
      }
      point {
        lassign $step - x y jid
        dict set ids $jid [$enc addPoint $x $y]
      }
      point_ext {
        lassign $step - x y ext jid
        dict set ids $jid [$enc addPoint $x $y $ext]
      }
      tech_via {
        lassign $step - name jid
        set via [$tech findVia $name]
        if {$via eq "NULL"} {
          error "net [$net getName]: technology via $name not found"
        }
        dict set ids $jid [$enc addTechVia $via]
      }
      via {
        lassign $step - name jid
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          error "net [$net getName]: via $name is not in the design"
        }
        dict set ids $jid [$enc addVia $via]
      }
      rect {
        lassign $step - dx1 dy1 dx2 dy2
        $enc addRect $dx1 $dy1 $dx2 $dy2
      }
      iterm {
        set pin [lindex $step 1]
        set slash [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
        if {$inst eq "NULL"} {
          error "net [$net getName]: instance of $pin not found"
        }
        $enc addITerm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
      }
      bterm {
        $enc addBTerm [$block findBTerm [lindex $step 1]]
      }
      default {
        error "net [$net getName]: step $kind is not handled"
      }
    }
  }
  $enc end
}
