source [file join [file dirname [info script]] setup.tcl]

# netlist
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# area to place, with every flop at the size of its scan twin
proc master_area {master} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set db [ord::get_db]
set scan_growth [expr {[master_area [$db findMaster $scan_flop_master]] \
  - [master_area [$db findMaster $flop_master]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master]}]
    if {[string match DFFHQN* [$master getName]]} {
      set cell_area [expr {$cell_area + $scan_growth}]
    }
  }
}

# L outline, fixed at RTL freeze: the notch is the sampler's corner
lassign $::env(DIE_SIZE) die_width die_height
lassign $::env(NOTCH_SHARE) notch_share_x notch_share_y
set margin $::env(CORE_MARGIN)
set grid_x 0.432
set grid_y 0.54
set notch_x [expr {$grid_x * round($notch_share_x * $die_width / $grid_x)}]
set notch_y [expr {$grid_y * round($notch_share_y * $die_height / $grid_y)}]

# core corners in microns, the core being the die less its margin
set x0 $margin
set y0 $margin
set x1 [expr {$die_width - $margin}]
set y1 [expr {$die_height - $margin}]
set xn [expr {$notch_x + $margin}]
set yn [expr {$notch_y + $margin}]
set die [list $notch_x 0 $die_width 0 $die_width $die_height 0 $die_height 0 $notch_y $notch_x $notch_y]
set core [list $xn $y0 $x1 $y0 $x1 $y1 $x0 $y1 $x0 $yn $xn $yn]
initialize_floorplan -die_area $die -core_area $core -site $site

proc dbu_box {args} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box {}
  foreach value $args {
    lappend box [expr {round($value * $dbu)}]
  }
  return $box
}

# tracks and routing layers
source $platform_dir/openRoad/make_tracks.tcl
set layers $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25

# one tie cell for each constant input
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$port
}

# scan flops in place of plain ones
set scan_replace $flow_dir/scan/replace.tcl
if {[file exists $scan_replace]} {
  source $scan_replace
  set scan_state "scan flops replaced by $scan_replace"
} else {
  set scan_state "SCAN REPLACEMENT NOT DONE: $scan_replace does not exist"
  puts "\n[string repeat * 72]\n$scan_state\nthe scan stage is incomplete\n[string repeat * 72]\n"
}

proc place_fixed {inst x y orient} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site_x [$row getSpacing]
  set site_y [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set x [expr {[$core xMin] + $site_x * round(($x * $dbu - [$core xMin]) / $site_x)}]
  set y [expr {[$core yMin] + $site_y * int(($y * $dbu - [$core yMin]) / $site_y + 1e-6)}]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
}
proc master_insts {master_name} {
  set by_name [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      dict set by_name [$inst getName] $inst
    }
  }
  set found {}
  foreach name [lsort -dictionary [dict keys $by_name]] {
    lappend found [dict get $by_name $name]
  }
  return $found
}
proc insts_matching {include {exclude {}}} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    set hit 0
    foreach pattern $include {
      if {[string match $pattern $name]} {
        set hit 1
      }
    }
    foreach pattern $exclude {
      if {[string match $pattern $name]} {
        set hit 0
      }
    }
    if {$hit} {
      lappend found $inst
    }
  }
  return $found
}
proc insts_area {insts} {
  set area 0.0
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} {
      set area [expr {$area + [master_area [$inst getMaster]]}]
    }
  }
  return $area
}

# macros
set banks [master_insts fakeregfile_32x46]
set tables [master_insts fakeram7_128x64]
if {[llength $banks] != 8 || [llength $tables] != 1} {
  error "expected 8 banks and 1 table, found [llength $banks] and [llength $tables]"
}
set table [lindex $tables 0]
set bank_w [expr {[[[lindex $banks 0] getMaster] getWidth] / double($dbu)}]
set bank_h [expr {[[[lindex $banks 0] getMaster] getHeight] / double($dbu)}]
set table_w [expr {[[$table getMaster] getWidth] / double($dbu)}]
set table_h [expr {[[$table getMaster] getHeight] / double($dbu)}]
lassign $::env(MACRO_HALO) halo_x halo_y
set band_y [expr {$y1 - max($bank_h, $table_h) - 2 * $halo_y}]

# The upper leg, below the band, is cut into strips: the correction above
# the notch, then the lag groups' regions of four, and the APB registers
# with the synchronizers along the right edge.
set density $::env(GUIDE_DENSITY)
set gutter 1.08
set group_ids {}
foreach inst [$block getInsts] {
  if {[regexp {^g_group\\?\[([0-9]+)\\?\]\.} [$inst getName] -> index] && $index ni $group_ids} {
    lappend group_ids $index
  }
}
set group_ids [lsort -integer $group_ids]
set control_insts [insts_matching {u_regs.* u_bridge.*}]
set control_w [expr {[insts_area $control_insts] / $density / ($band_y - $yn - 2 * $gutter)}]
set upper_x1 [expr {$x1 - $control_w - $gutter}]
set upper_regions [expr {([llength $group_ids] - 4 + 3) / 4}]
set part_w [expr {($upper_x1 - $x0) / ($upper_regions + 1)}]

# A bank's pins lie on the M4 tracks only where its origin is on the
# 48 nm track grid, and the rows and that grid meet every eighth row
# (2.16 um). The banks therefore stand on the highest such row at which they
# still fit in the core; their halo may reach past the core's top edge.
proc track_aligned_y {master y_top} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set row_h [[$row getSite] getHeight]
  set core_y0 [[$block getCoreArea] yMin]
  set grid [$block findTrackGrid [[$block getTech] findLayer M4]]
  set track_y0 [lindex [$grid getGridPatternY 0] 0]
  set pitch [lindex [$grid getGridPatternY 0] 2]
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$pin_y eq {}} {
    error "[$master getName] has no M4 signal pins to align"
  }
  set dbu [$block getDbUnitsPerMicron]
  set y [expr {$core_y0 + $row_h * int((round($y_top * $dbu) - [$master getHeight] - $core_y0) / $row_h)}]
  while {$y >= $core_y0} {
    set off 0
    foreach p $pin_y {
      if {(($y + $p - $track_y0) % $pitch) != 0} {
        incr off
      }
    }
    if {$off == 0} {
      return [expr {double($y) / $dbu}]
    }
    set y [expr {$y - $row_h}]
  }
  error "no row puts the pins of [$master getName] on the M4 tracks"
}
# The table stands at R0 over the correction's right edge, its pins facing
# the correction and the stream pins. The banks follow in four mirrored
# pairs, each pair's pins facing a channel of merge logic.
set table_x [expr {$x0 + $part_w - $table_w}]
set table_y [track_aligned_y [$table getMaster] [expr {$y1 - $halo_y}]]
place_fixed $table $table_x $table_y R0

# back-to-back banks of neighbouring pairs stand 1.08 um apart
set back_gap 1.08
set banks_x0 [expr {$table_x + $table_w + 3 * $halo_x}]
set span [expr {min($::env(BANK_SPAN), $upper_x1 - $halo_x - $banks_x0)}]
set pair_pitch [expr {($span + $back_gap) / 4}]
set bank_y [track_aligned_y [[lindex $banks 0] getMaster] $y1]
puts [format "banks at y = %.3f um, pins on the M4 tracks" $bank_y]
for {set pair 0} {$pair < 4} {incr pair} {
  set pair_x [expr {$banks_x0 + $pair * $pair_pitch}]
  place_fixed [lindex $banks [expr {2 * $pair}]] $pair_x $bank_y MY
  place_fixed [lindex $banks [expr {2 * $pair + 1}]] \
    [expr {$pair_x + $pair_pitch - $back_gap - $bank_w}] $bank_y R0
}

# Each macro and its halo is a placement blockage.
foreach macro [concat $banks $tables] {
  set box [$macro getBBox]
  create_blockage -inst [$macro getName] -region [list \
    [expr {[$box xMin] / double($dbu) - $halo_x}] [expr {[$box yMin] / double($dbu) - $halo_y}] \
    [expr {[$box xMax] / double($dbu) + $halo_x}] [expr {[$box yMax] / double($dbu) + $halo_y}]]
}

# Region guidance. Each unit below gets a guide box, kept in the database
# as a region, and placement starts that unit's cells inside it.
set guides {}
proc add_guide {name insts x_min y_min x_max y_max} {
  global guides
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region {*}[dbu_box $x_min $y_min $x_max $y_max]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    if {![[$inst getMaster] isBlock]} {
      $group addInst $inst
    }
  }
  lappend guides [list $name [llength $insts] $x_min $y_min $x_max $y_max \
    [expr {[insts_area $insts] / ($x_max - $x_min) / ($y_max - $y_min)}]]
  return [list $x_min $y_min $x_max $y_max]
}
proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set boxes {}
lappend boxes [add_guide control $control_insts \
  [expr {$x1 - $control_w}] [expr {$yn + $gutter}] $x1 [expr {$band_y - $gutter}]]

# the forwarded clock's flop, its buffer and any inverter between them
set forwarded [list [$block findInst u_clkgen.u_aclk_buf.u_cell]]
for {set depth 0} {$depth < 4} {incr depth} {
  set driver [[[lindex $forwarded end] findITerm A] getNet]
  set inst [[$driver getFirstOutput] getInst]
  lappend forwarded $inst
  if {[string match u_clkgen.aclk_q* [$inst getName]]} {
    break
  }
}
if {![string match u_clkgen.aclk_q* [[lindex $forwarded end] getName]]} {
  error "no forwarded clock flop found behind u_clkgen.u_aclk_buf.u_cell"
}
# the rest of the clock generator at the notch's reflex corner, beside the clk_smp pin
set clkgen_insts {}
foreach inst [insts_matching {u_clkgen.*}] {
  if {$inst ni $forwarded} {
    lappend clkgen_insts $inst
  }
}
set clkgen_side [expr {max(5.0, sqrt([insts_area $clkgen_insts] / $density))}]
lappend boxes [add_guide clkgen $clkgen_insts [expr {$xn + $gutter}] \
  [expr {$yn - $gutter - $clkgen_side}] [expr {$xn + $gutter + $clkgen_side}] [expr {$yn - $gutter}]]

# correction, above the notch and under the stream pins
set correction_insts [insts_matching {u_correct.*}]
set correction_h [expr {min([insts_area $correction_insts] / $density / ($part_w - 2 * $gutter), \
  $band_y - $yn - 2 * $gutter)}]
lappend boxes [add_guide correction $correction_insts [expr {$x0 + $gutter}] \
  [expr {$band_y - $gutter - $correction_h}] [expr {$x0 + $part_w - $gutter}] [expr {$band_y - $gutter}]]

# lag groups in order around the L from the notch corner: the lower leg
# from the corner to the right edge, then the upper leg from the right to
# the correction, each group in a slot of its own
set upper_slots [expr {4 * $upper_regions}]
foreach index $group_ids {
  set insts [insts_matching [list "g_group\\\[$index\\\].*"]]
  set area [expr {[insts_area $insts] / $density}]
  if {$index < 4} {
    set slot_w [expr {($x1 - $xn) / 4.0}]
    set slot_x [expr {$xn + $index * $slot_w}]
    set w [expr {$slot_w - 2 * $gutter}]
    set h [expr {min($area / $w, $yn - $y0 - 2 * $gutter)}]
    set by [expr {$y0 + ($yn - $y0 - $h) / 2}]
  } else {
    set slot_w [expr {($upper_x1 - $x0 - $part_w) / double($upper_slots)}]
    set slot_x [expr {$upper_x1 - ($index - 3) * $slot_w}]
    set w [expr {$slot_w - 2 * $gutter}]
    set h [expr {min($area / $w, $band_y - $yn - 2 * $gutter)}]
    set by [expr {$yn + $gutter}]
  }
  set bx [expr {$slot_x + $gutter}]
  lappend boxes [add_guide group_$index $insts $bx $by [expr {$bx + $w}] [expr {$by + $h}]]
}

# merge logic under and between the banks, region registers aside
set merge_insts [insts_matching {u_merge.*} {u_merge.g_region*}]
set merge_x0 [expr {$banks_x0 - $halo_x}]
set merge_x1 [expr {$banks_x0 + $span + $halo_x}]
set keepout [expr {8 * ($bank_w + 2 * $halo_x) * ($bank_h + 2 * $halo_y)}]
set merge_h [expr {([insts_area $merge_insts] / $density + $keepout) / ($merge_x1 - $merge_x0)}]
lappend boxes [add_guide merge $merge_insts $merge_x0 [expr {$y1 - $merge_h}] $merge_x1 $y1]

foreach a $boxes {
  foreach b $boxes {
    if {$a ne $b && [boxes_overlap $a $b]} {
      error "region guides $a and $b overlap: the outline is too small for them"
    }
  }
}

# Pins by interface, on tracks: sample on the notch's inner edges from its
# corner out, stream on the top edge above the correction and left of the
# table, APB on the right edge from the top down, and test below APB.
set pin_pitch 0.384
set pin_length 0.48
proc ports_matching {args} {
  set found {}
  foreach pattern $args {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
    if {[llength $names] == 0} {
      error "no port matches $pattern"
    }
    lappend found {*}[lsort -dictionary $names]
  }
  return $found
}
proc place_edge_pin {name edge position} {
  global pin_length die_width die_height notch_x notch_y
  set half [expr {$pin_length / 2}]
  switch $edge {
    right {
      place_pin -pin_name $name -layer M4 -pin_size [list $pin_length 0.024] \
        -location [list [expr {$die_width - $half}] [snap_track $position 0.012 0.048]]
    }
    top {
      place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
        -location [list [snap_track $position 0.012 0.048] [expr {$die_height - $half}]]
    }
    notch_side {
      place_pin -pin_name $name -layer M4 -pin_size [list $pin_length 0.024] \
        -location [list [expr {$notch_x + $half}] [snap_track $position 0.012 0.048]]
    }
    notch_floor {
      place_pin -pin_name $name -layer M5 -pin_size [list 0.024 $pin_length] \
        -location [list [snap_track $position 0.012 0.048] [expr {$notch_y + $half}]]
    }
  }
}
proc snap_track {value offset pitch} {
  expr {$offset + $pitch * round(($value - $offset) / $pitch)}
}

set sample [ports_matching clk_smp rst_smp_n smp_valid smp_data*]
set step 0
foreach name $sample {
  set distance [expr {2 * $pin_pitch + ($step / 2) * $pin_pitch * 2}]
  if {$step % 2 == 0} {
    place_edge_pin $name notch_side [expr {$notch_y - $distance}]
  } else {
    place_edge_pin $name notch_floor [expr {$notch_x - $distance}]
  }
  incr step
}

set stream [ports_matching m_axis_aclk m_axis_aresetn m_axis_tvalid m_axis_tready m_axis_tlast m_axis_tdata*]
set position [expr {$table_x - $halo_x - [llength $stream] * $pin_pitch}]
foreach name $stream {
  place_edge_pin $name top $position
  set position [expr {$position + $pin_pitch}]
}

# the forwarded clock's cells under its pin
set aclk_box [[lindex [[$block findBTerm m_axis_aclk] getBPins] 0] getBBox]
set aclk_x [expr {[$aclk_box xMin] / double($dbu)}]
add_guide forwarded $forwarded [expr {$aclk_x - 3}] [expr {$y1 - 4}] [expr {$aclk_x + 3}] $y1

set out [open $reports/guides.rpt w]
puts $out [format "%-10s %6s %8s %8s %8s %8s %8s" guide cells x_min y_min x_max y_max density]
foreach guide $guides {
  lassign $guide name count bx0 by0 bx1 by1 fill
  puts $out [format "%-10s %6d %8.2f %8.2f %8.2f %8.2f %8.2f" $name $count $bx0 $by0 $bx1 $by1 $fill]
}
close $out

set control [ports_matching pclk presetn psel penable pwrite pready pslverr irq paddr* pwdata* prdata*]
set test [ports_matching test_mode scan_en scan_in* scan_out*]
set position [expr {$y1 - $margin}]
foreach name [concat $control {} $test] {
  place_edge_pin $name right $position
  set position [expr {$position - $pin_pitch}]
  if {$name eq [lindex $control end]} {
    set position [expr {$position - 4 * $pin_pitch}]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] belongs to no interface"
  }
}

# taps, with rows kept clear of the macros by their halo and stubs dropped
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width [expr {4 * $halo_x}]

# power grid
source $flow_dir/pdn.tcl

# checks
check_macros $reports/macros.rpt
check_supply $reports/supply.rpt -floorplanning

# outline report
set out [open $reports/floorplan.rpt w]
puts $out [format "die            %8.2f x %8.2f um" $die_width $die_height]
puts $out [format "notch          %8.2f x %8.2f um" $notch_x $notch_y]
puts $out [format "core L area    %8.0f um2" [expr {($x1 - $x0) * ($y1 - $y0) - ($xn - $x0) * ($yn - $y0)}]]
puts $out [format "cells          %8.0f um2, with scan flops" $cell_area]
puts $out [format "macros         %8.0f um2" $macro_area]
puts $out [format "utilization    %8.1f %%" [expr {100 * ($cell_area + $macro_area) / (($x1 - $x0) * ($y1 - $y0) - ($xn - $x0) * ($yn - $y0))}]]
puts $out "scan           $scan_state"
close $out

write_db $stage/$design.odb
