set misses {}
proc miss {text} {
  upvar #0 misses misses
  lappend misses $text
  puts "MISS $text"
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "ERROR setting $name is not given"
    exit 1
  }
  return $::env($name)
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {min($ax1, $bx1) > max($ax0, $bx0) && min($ay1, $by1) > max($ay0, $by0)}
}

proc corners {polygon} {
  set vector [$polygon getPoints]
  set found {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend found [list [$point getX] [$point getY]]
  }
  if {[llength $found] > 1 && [lindex $found 0] eq [lindex $found end]} {
    set found [lrange $found 0 end-1]
  }
  return $found
}

proc rect {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

proc box {object} {
  rect [$object getBBox]
}

if {[catch {
  read_db [setting ODB]
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in [setting ODB]"
  }
} message]} {
  puts "ERROR $message"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]

# outline: an L drawn as a polygon, or a rectangle whose notch is blocked
set points [corners [$block getDieAreaPolygon]]
set die [rect [$block getDieArea]]
lassign $die die_x0 die_y0 die_x1 die_y1
set width [expr {$die_x1 - $die_x0}]
set height [expr {$die_y1 - $die_y0}]
set notch {}
if {[llength $points] == 6} {
  foreach point $points {
    lassign $point x y
    if {$x > $die_x0 && $x < $die_x1 && $y > $die_y0 && $y < $die_y1} {
      set notch [list $die_x0 $die_y0 $x $y]
    }
  }
  if {$notch eq "" || [list $die_x0 $die_y0] in $points} {
    miss "outline: the die polygon has no notch at its lower-left corner"
  }
} elseif {[llength $points] == 4} {
  foreach blockage [$block getBlockages] {
    set area [rect [$blockage getBBox]]
    if {![$blockage isSoft] && [lindex $area 0] == $die_x0 && [lindex $area 1] == $die_y0} {
      set notch $area
    }
  }
  if {$notch eq ""} {
    miss "outline: rectangular die without a hard placement blockage at its lower-left corner"
  } else {
    foreach layer [$tech getLayers] {
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      set covered 0
      foreach obstruction [$block getObstructions] {
        set shape [$obstruction getBBox]
        lassign [rect $shape] x0 y0 x1 y1
        if {[$shape getTechLayer] eq $layer && $x0 <= [lindex $notch 0] && $y0 <= [lindex $notch 1]
            && $x1 >= [lindex $notch 2] && $y1 >= [lindex $notch 3]} {
          set covered 1
        }
      }
      if {!$covered} {
        miss "outline: no routing obstruction covers the notch on [$layer getName]"
      }
    }
  }
} else {
  miss "outline: the die has [llength $points] corners, neither an L nor a rectangle"
}
if {$notch eq ""} {
  puts "ERROR the notch cannot be found, so nothing else is judged"
  exit 1
}
lassign $notch notch_x0 notch_y0 notch_x1 notch_y1
set tolerance [expr {$dbu}]
foreach {name measured share total} [list width [expr {$notch_x1 - $notch_x0}] 0.40 $width \
                                          height [expr {$notch_y1 - $notch_y0}] 0.35 $height] {
  if {abs($measured - $share * $total) > $tolerance} {
    miss [format "outline: notch %s %.2f um, not %.0f%% of %.2f um" $name [expr {double($measured) / $dbu}] \
      [expr {100 * $share}] [expr {double($total) / $dbu}]]
  }
}
puts [format "outline %.2f x %.2f um, notch %.2f x %.2f um" [expr {double($width) / $dbu}] \
  [expr {double($height) / $dbu}] [expr {double($notch_x1 - $notch_x0) / $dbu}] [expr {double($notch_y1 - $notch_y0) / $dbu}]]

# the outline fixed at RTL freeze, in the flow's settings and in the database
lassign [setting DIE_SIZE] set_width set_height
if {$set_width != 185.76 || $set_height != 162.00} {
  miss "outline: the flow's DIE_SIZE is $set_width x $set_height um, not the 185.76 x 162.00 um fixed at RTL freeze"
}
if {$width != round(185.76 * $dbu) || $height != round(162.00 * $dbu)} {
  miss [format "outline: the die is %.2f x %.2f um, not the 185.76 x 162.00 um fixed at RTL freeze" \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}]]
}

# cells and macros
set cell_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [box $inst]
  if {![$inst isPlaced]} {
    miss "placement: [$inst getName] is not placed"
    continue
  }
  if {[overlap $area $notch]} {
    miss "notch: [$inst getName] lies in the notch"
  }
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER"} {
    lappend cells $inst
  }
  if {[$master getType] ne "CORE_SPACER"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}

# utilization over the L-shaped core
set core [rect [$block getCoreArea]]
set core_points [corners [$block getCoreAreaPolygon]]
lassign $core core_x0 core_y0 core_x1 core_y1
set core_area 0.0
set count [llength $core_points]
for {set index 0} {$index < $count} {incr index} {
  lassign [lindex $core_points $index] x0 y0
  lassign [lindex $core_points [expr {($index + 1) % $count}]] x1 y1
  set core_area [expr {$core_area + double($x0) * $y1 - double($x1) * $y0}]
}
set core_area [expr {abs($core_area) / 2}]

# a rectangular core still covers the blocked notch
if {[llength $points] == 4} {
  set cut_x [expr {min($notch_x1, $core_x1) - max($notch_x0, $core_x0)}]
  set cut_y [expr {min($notch_y1, $core_y1) - max($notch_y0, $core_y0)}]
  if {$cut_x > 0 && $cut_y > 0} {
    set core_area [expr {$core_area - double($cut_x) * $cut_y}]
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set start [setting CORE_UTILIZATION]
puts [format "utilization %.2f%% of %.0f um2, starting figure %s%%" $utilization [expr {$core_area / $dbu / $dbu}] $start]
if {$start != 48} {
  miss "utilization: the flow starts at $start%, not 48%"
}
# placement may land half a point under the start, and the tree and repair
# buffers add to it, up to a ceiling that still legalizes without moving
# cells far
if {$utilization < 47.5 || $utilization > 65} {
  miss [format "utilization: %.2f%% lies outside 47.5%% to 65%%" $utilization]
}

# macros: inside the die, apart, at R0 or MY, and clear of cells within the halo
lassign [setting MACRO_HALO] halo_x halo_y
set halo_x [expr {round($halo_x * $dbu)}]
set halo_y [expr {round($halo_y * $dbu)}]
foreach macro $macros {
  set name [$macro getName]
  set area [box $macro]
  lassign $area x0 y0 x1 y1
  if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
    miss "macro: $name lies outside the die"
  }
  if {[$macro getOrient] ni {R0 MY}} {
    miss "macro: $name is at [$macro getOrient], not R0 or MY"
  }
  foreach other $macros {
    if {$other ne $macro && [string compare [$other getName] $name] > 0 && [overlap $area [box $other]]} {
      miss "macro: $name overlaps [$other getName]"
    }
  }
  set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
  set intruders 0
  foreach cell $cells {
    if {[overlap $keep_out [box $cell]]} {
      incr intruders
    }
  }
  if {$intruders} {
    miss "macro: $intruders cells lie within the halo of $name"
  }
}
puts "macros [llength $macros]"

# macro pins: the router reaches a macro's M4 pins only on the M4 tracks
set m4 [[$block getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
if {$m4_grid eq "NULL"} {
  miss "macro pins: the block has no M4 tracks"
} else {
  set track_y {}
  foreach y [$m4_grid getGridY] {
    dict set track_y $y 1
  }
  foreach macro $macros {
    set off 0
    set count 0
    foreach iterm [$macro getITerms] {
      if {[$iterm getSigType] ne "SIGNAL"} {
        continue
      }
      set on_m4 0
      foreach mpin [[$iterm getMTerm] getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] eq $m4} {
            set on_m4 1
          }
        }
      }
      if {!$on_m4} {
        continue
      }
      # each pin is one M4 rectangle, so the terminal's box is that pin
      set pin_box [$iterm getBBox]
      incr count
      set doubled [expr {[$pin_box yMin] + [$pin_box yMax]}]
      if {$doubled % 2 != 0 || ![dict exists $track_y [expr {$doubled / 2}]]} {
        incr off
      }
    }
    if {$count == 0} {
      miss "macro pins: [$macro getName] has no M4 signal pins to judge"
    } elseif {$off} {
      miss "macro pins: $off of $count M4 pins of [$macro getName] lie off the M4 tracks"
    }
  }
}

# pins: sample on the notch's inner edges, stream on top, APB and test on the right
proc pin_edge {bterm} {
  upvar #0 die_x1 die_x1 die_y1 die_y1 notch_x1 notch_x1 notch_y1 notch_y1 dbu dbu
  set pins [$bterm getBPins]
  if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    return unplaced
  }
  lassign [box [lindex $pins 0]] x0 y0 x1 y1
  set near [expr {$dbu / 5}]
  if {abs($x1 - $die_x1) <= $near} {
    return right
  }
  if {abs($y1 - $die_y1) <= $near} {
    return top
  }
  if {(abs($x0 - $notch_x1) <= $near && $y1 <= $notch_y1) || (abs($y0 - $notch_y1) <= $near && $x1 <= $notch_x1)} {
    return notch
  }
  return elsewhere
}

set interfaces {
  sample notch {clk_smp rst_smp_n smp_data* smp_valid}
  stream top {m_axis_*}
  control right {pclk presetn paddr* psel penable pwrite pwdata* prdata* pready pslverr irq}
  test right {test_mode scan_en scan_in* scan_out*}
}
set heights [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set group ""
  foreach {interface edge patterns} $interfaces {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set group $interface
        set wanted $edge
      }
    }
  }
  if {$group eq ""} {
    miss "pins: $name belongs to no interface"
    continue
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} {
    miss "pins: $name of the $group interface is $edge, not on the $wanted edge"
  }
  if {$edge ne "unplaced"} {
    dict lappend heights $group [lindex [box [lindex [$bterm getBPins] 0]] 1]
  }
}
if {[dict exists $heights test] && [dict exists $heights control]
    && [tcl::mathfunc::max {*}[dict get $heights test]] >= [tcl::mathfunc::min {*}[dict get $heights control]]} {
  miss "pins: the test pins are not below the control pins"
}

# scan chains, traced from SI to QN between the scan ports
set chain_count 8
set chain_limit 1200

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq ""} {
      return ""
    }
    set cell [$source getInst]
    if {[regexp {u_clkgen[./]u_div([24])_gate} [$cell getName] -> ratio]} {
      return clk_div$ratio
    }
    set next "NULL"
    foreach iterm [$cell getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($pin in {A CLK})} {
        set next [$iterm getNet]
      }
    }
    set net $next
  }
  return ""
}

# chain successors of a net, through any buffers that repair put on it
proc successors {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend found [list latch $inst]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

# The root clock gates open on test_mode, through buffers at most, so that
# every divided domain shifts on scan_clk.
foreach ratio {2 4} {
  set gate [$block findInst u_clkgen.u_div${ratio}_gate.u_cell]
  if {$gate eq "NULL"} {
    miss "scan: root clock gate u_clkgen.u_div${ratio}_gate.u_cell not found"
    continue
  }
  set net [[$gate findITerm SE] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL" && [llength [$net getBTerms]] == 0} {incr depth} {
    set source [driver $net]
    if {$source eq "" || ![regexp {^(BUF|HB)} [[[$source getInst] getMaster] getName]]} {
      set net "NULL"
      break
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
  if {$net eq "NULL" || [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] test_mode] < 0} {
    miss "scan: the test enable of u_clkgen.u_div${ratio}_gate.u_cell does not come from test_mode"
  }
}

set scan_flops 0
set first_stages 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
    if {[string match *stage1_q* [$inst getName]]} {
      incr first_stages
    }
  } elseif {[regexp {^(DFF|SDFL|DHL)} $master]} {
    miss "scan: [$inst getName] is a $master, outside any chain"
  }
}
if {$first_stages == 0} {
  miss "scan: no flop is named as a synchronizer's first stage, so chain ends cannot be judged"
}
set chained 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    miss "scan: chain $chain has no scan_in\[$chain\]"
    continue
  }
  set net [$port getNet]
  set members {}
  set latched {}
  set ended ""
  while {$ended eq ""} {
    set next [successors $net]
    if {[llength $next] != 1} {
      set ended "broken after [llength $members] flops, with [llength $next] successors"
      break
    }
    lassign [lindex $next 0] kind object
    switch $kind {
      port {
        set ended [expr {$object eq "scan_out\[$chain\]" ? "" : "at $object"}]
        break
      }
      latch {
        lappend latched [llength $members]
        set net [[$object findITerm Q] getNet]
      }
      flop {
        if {[llength $members] > $chain_limit} {
          set ended "longer than $chain_limit flops"
          break
        }
        lappend members $object
        set net [[$object findITerm QN] getNet]
      }
    }
    if {$net eq "NULL"} {
      set ended "open after [llength $members] flops"
    }
  }
  if {$ended ne ""} {
    miss "scan: chain $chain is $ended"
    continue
  }
  incr chained [llength $members]

  set domains {}
  set previous ""
  set index 0
  foreach member $members {
    set name [$member getName]
    set domain [clock_of $member]
    if {$domain eq ""} {
      miss "scan: no clock port found for $name"
    }
    if {$domain ni $domains} {
      lappend domains $domain
    }
    if {$previous ne "" && $domain ne $previous && $index ni $latched} {
      miss "scan: chain $chain goes from $previous to $domain at $name without a lockup latch"
    }
    set previous $domain
    incr index
  }
  if {"pclk" in $domains && [llength $domains] > 1} {
    miss "scan: chain $chain mixes pclk with [join $domains ,]"
  }
  set last [lindex $members end]
  set last_net [[$last findITerm QN] getNet]
  if {[string match *stage1_q* [$last getName]] || [string match *stage1_q* [$last_net getName]]} {
    miss "scan: chain $chain ends on the synchronizer stage [$last getName]"
  }
  puts [format "chain %d: %d flops, %d lockup latches, %s" $chain [llength $members] [llength $latched] [join $domains ,]]
}
if {$chained != $scan_flops} {
  miss "scan: the chains hold $chained of $scan_flops scan flops"
}

# routing layers: signals on M2 to M7 in the settings, and no signal shape above M7
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
if {$lowest ne "M2" || $highest ne "M7"} {
  miss "layers: the flow routes signals on $lowest to $highest, not M2 to M7"
}
set top_level [[$tech findLayer M7] getRoutingLevel]
foreach {kind layer} [list lowest [$block getMinRoutingLayer] highest [$block getMaxRoutingLayer]] {
  if {$layer ne "" && $layer > 0} {
    set name [[$tech findRoutingLayer $layer] getName]
    if {($kind eq "lowest" && $name ne "M2") || ($kind eq "highest" && $name ne "M7")} {
      miss "layers: the database's $kind signal layer is $name"
    }
  }
}
# the supply pins stand on the M8 and M9 mesh by design
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
        miss "layers: pin [$bterm getName] is on [[$shape getTechLayer] getName]"
      }
    }
  }
}
set decoder [odb::dbWireDecoder]
set shape_codes [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
  $::odb::dbWireDecoder_VWIRE $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT \
  $::odb::dbWireDecoder_RECT $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]
set high_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  $decoder begin [$net getWire]
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $shape_codes && [[$decoder getLayer] getRoutingLevel] > $top_level} {
      incr high_nets
      break
    }
  }
}
if {$high_nets} {
  miss "layers: $high_nets signal nets have wires above M7"
}

if {[llength $misses]} {
  puts "floorplan check: [llength $misses] misses"
  exit 1
}
puts "floorplan check: pass"
exit 0
