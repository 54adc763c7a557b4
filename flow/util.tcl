# Reads an SDC and stops on any object or clock that it names and the
# design lacks, which STA itself only warns about.
proc read_sdc_checked {sdc} {
  if {![file exists $sdc]} {
    error "constraints $sdc not found"
  }
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "read_sdc $sdc: $message"
  }
  set misses {}
  foreach line [split $log \n] {
    if {[regexp {not found|no valid objects} $line]} {
      lappend misses $line
    }
  }
  if {[llength $misses] > 0} {
    error "$sdc names objects that do not exist:\n[join $misses \n]"
  }
  puts "constraints: $sdc read, every name found"
}

# check_setup in full: unclocked registers, unconstrained endpoints,
# missing port delays, generated clocks and loops
proc check_constraints {report} {
  utl::teeStringBegin
  check_setup -verbose
  set log [utl::teeStringEnd]
  set out [open $report w]
  puts $out $log
  close $out
  if {[regexp {Warning} $log]} {
    error "check_setup is not clean, see $report"
  }
  puts "constraints: check_setup clean"
}

# Macros must lie inside the core outline, on the site grid, clear of each
# other and of every blockage, and stand at R0 or MY only.
proc check_macros {report} {
  set block [ord::get_db_block]
  set row [lindex [$block getRows] 0]
  set site_x [$row getSpacing]
  set site_y [[$row getSite] getHeight]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  set faults {}
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {$orient ni {R0 MY}} {
      lappend faults "$name stands at $orient"
    }
    if {([$box xMin] - [$core xMin]) % $site_x != 0 || ([$box yMin] - [$core yMin]) % $site_y != 0} {
      lappend faults "$name is off the site grid"
    }
    set corners [list [list [$box xMin] [$box yMin]] [list [$box xMax] [$box yMin]] \
      [list [$box xMin] [$box yMax]] [list [$box xMax] [$box yMax]]]
    foreach corner $corners {
      if {![point_in_core {*}$corner]} {
        lappend faults "$name leaves the core outline at $corner"
        break
      }
    }
    foreach other $macros {
      if {$other ne $inst && [rect_overlap $box [$other getBBox]]} {
        lappend faults "$name overlaps [$other getName]"
      }
    }
    foreach blockage [$block getBlockages] {
      if {[$blockage getInstance] eq "NULL"
          && [rect_overlap $box [$blockage getBBox]]} {
        lappend faults "$name overlaps a placement blockage"
      }
    }
  }
  set out [open $report w]
  foreach inst $macros {
    set box [$inst getBBox]
    puts $out [format "%-48s %-18s %-3s %9.3f %9.3f" [$inst getName] \
      [[$inst getMaster] getName] [$inst getOrient] \
      [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]]
  }
  puts $out "faults: [llength $faults]"
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  if {[llength $faults] > 0} {
    error "illegal macro placement:\n[join $faults \n]"
  }
  puts "macros: [llength $macros] placed legally"
}

proc rect_overlap {a b} {
  expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}
}

# point on or inside the core polygon, by a ray cast to the right
proc point_in_core {x y} {
  set polygon [[ord::get_db_block] getCoreAreaPolygon]
  set vector [$polygon getPoints]
  set points {}
  for {set index 0} {$index < [$vector size]} {incr index} {
    set point [$vector get $index]
    lappend points [list [$point getX] [$point getY]]
  }
  set count [llength $points]
  set inside 0
  for {set index 0} {$index < $count} {incr index} {
    lassign [lindex $points $index] ax ay
    lassign [lindex $points [expr {($index + 1) % $count}]] bx by
    if {$ax == $bx && $x == $ax && $y >= min($ay, $by) && $y <= max($ay, $by)} {
      return 1
    }
    if {$ay == $by && $y == $ay && $x >= min($ax, $bx) && $x <= max($ax, $bx)} {
      return 1
    }
    if {($ay > $y) != ($by > $y)} {
      set cross [expr {$ax + double($bx - $ax) * ($y - $ay) / ($by - $ay)}]
      if {$x < $cross} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}

# Every supply pin of every instance must sit on VDD or VSS, and the grid
# must reach every instance from the block's supply pins.
proc check_supply {report args} {
  set block [ord::get_db_block]
  set faults {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is not connected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName]"
      }
    }
  }
  foreach net {VDD VSS} {
    set db_net [$block findNet $net]
    if {$db_net eq "NULL" || [llength [$db_net getBTerms]] == 0} {
      lappend faults "$net has no block pin"
      continue
    }
    utl::teeStringBegin
    set failed [catch {check_power_grid -net $net -error_file $report.$net {*}$args} message]
    set log [utl::teeStringEnd]
    if {$failed || ![string is true -strict $message]} {
      lappend faults "check_power_grid $net: $message"
    }
  }
  set out [open $report w]
  puts $out "faults: [llength $faults]"
  foreach fault $faults {
    puts $out $fault
  }
  close $out
  if {[llength $faults] > 0} {
    error "supply faults:\n[join [lrange $faults 0 19] \n]"
  }
  puts "supply: every supply pin connected, grid reaches every instance"
}

# Setup at the slow corner and hold at the fast one, for each clock: worst
# and total negative slack, failing endpoints, and the worst paths in full.
proc report_placed_timing {reports} {
  set out [open $reports/timing.rpt w]
  puts $out [format "%-14s %9s %9s %10s %7s %9s" clock period wns tns failing hold_wns]
  file delete $reports/paths.rpt
  set clocks {}
  foreach clock [get_clocks *] {
    lappend clocks [get_name $clock]
  }
  foreach clock [lsort $clocks] {
    set worst [find_timing_paths -path_group $clock -path_delay max -scenes ss -group_path_count 1]
    set period [get_property [get_clocks $clock] period]
    if {[llength $worst] == 0} {
      puts $out [format "%-14s %9.1f %9s" $clock $period "no paths"]
      continue
    }
    set wns [get_property [lindex $worst 0] slack]
    set tns 0.0
    set failing [find_timing_paths -path_group $clock -path_delay max -scenes ss \
      -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    set hold [find_timing_paths -path_group $clock -path_delay min -scenes ff -group_path_count 1]
    set hold_wns [expr {[llength $hold] ? [format %.1f [get_property [lindex $hold 0] slack]] : "-"}]
    puts $out [format "%-14s %9.1f %9.1f %10.1f %7d %9s" $clock $period $wns $tns [llength $failing] $hold_wns]
    report_checks -path_group $clock -path_delay max -scenes ss -group_path_count 30 \
      -format end >> $reports/paths.rpt
    report_checks -path_group $clock -path_delay max -scenes ss -group_path_count 5 \
      -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $reports/paths.rpt
  }
  close $out
  report_checks -path_delay min -scenes ff -group_path_count 20 -format end > $reports/hold.rpt
  puts [read [set in [open $reports/timing.rpt]]]
  close $in
}

# cell counts, threshold shares and utilization over the L-shaped core
proc report_placed_design {reports scan_state} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set cells 0
  set slvt 0
  set flops 0
  set scan_flops 0
  set taps 0
  set macros 0
  set area 0.0
  set by_prefix [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
      incr macros
      continue
    }
    if {[string match TAPCELL* $name]} {
      incr taps
      continue
    }
    incr cells
    if {[string match *_SL $name]} {
      incr slvt
    }
    if {[string match DFF* $name] || [string match SDF* $name]} {
      incr flops
    }
    if {[string match SDF* $name]} {
      incr scan_flops
    }
    set prefix [lindex [split [$inst getName] .] 0]
    if {$prefix eq [$inst getName]} {
      set prefix "(top)"
    }
    dict incr by_prefix $prefix
  }
  set polygon [$block getCoreAreaPolygon]
  set vector [$polygon getPoints]
  set count [$vector size]
  set core_area 0.0
  for {set index 0} {$index < $count} {incr index} {
    set a [$vector get $index]
    set b [$vector get [expr {($index + 1) % $count}]]
    set core_area [expr {$core_area + double([$a getX]) * [$b getY] - double([$b getX]) * [$a getY]}]
  }
  set core_area [expr {abs($core_area) / 2 / $dbu / $dbu}]
  set out [open $reports/design.rpt w]
  puts $out [format "%-24s %8d" "cells" $cells]
  puts $out [format "%-24s %8d" "flops" $flops]
  puts $out [format "%-24s %8d" "scan flops" $scan_flops]
  puts $out [format "%-24s %8d" "tap cells" $taps]
  puts $out [format "%-24s %8d" "macros" $macros]
  puts $out [format "%-24s %8d  %.1f%%" "SLVT cells" $slvt [expr {100.0 * $slvt / $cells}]]
  puts $out [format "%-24s %8.0f um2" "core area" $core_area]
  puts $out [format "%-24s %8.0f um2" "placed area" $area]
  puts $out [format "%-24s %8.1f%%" "utilization" [expr {100 * $area / $core_area}]]
  puts $out "scan: $scan_state"
  puts $out ""
  foreach prefix [lsort -dictionary [dict keys $by_prefix]] {
    puts $out [format "%-24s %8d" $prefix [dict get $by_prefix $prefix]]
  }
  close $out
  puts [read [set in [open $reports/design.rpt]]]
  close $in
}
