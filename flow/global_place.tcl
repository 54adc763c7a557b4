source [file join [file dirname [info script]] setup.tcl]

read_db $::env(FLOORPLAN_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl
check_constraints $reports/check_setup.rpt

# port buffers
buffer_ports

# buffer_ports skips an input under case analysis, and the flow's
# constraints hold test_mode at 0, so test_mode met the root clock gates'
# test enables with no buffer (sign-off port_buffers, run r13). It gets a
# buffer of its own at the port, as the scan inputs do after stitching.
set test_port [$block findBTerm test_mode]
set test_net [$test_port getNet]
set test_loads [$test_net getITerms]
if {[llength $test_loads] != 1 || ![string match BUF* [[[[lindex $test_loads 0] getInst] getMaster] getName]]} {
  unset_dont_touch $wrapper_cells
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt_primary]
  set buffer [odb::dbInst_create $block $master test_mode_port_buffer]
  set buffered [odb::dbNet_create $block test_mode_port_net]
  foreach iterm $test_loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $test_net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$test_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setPlacementStatus PLACED
  set_dont_touch $wrapper_cells
  puts "port buffers: test_mode buffered by test_mode_port_buffer ([llength $test_loads] loads)"
}

# Nets driven by tie cells are left alone in global placement: the scan
# inputs wait on one tie until the chains are stitched, and buffering that
# net would be wasted.
proc tie_nets {} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      lappend found $net
    }
  }
  return $found
}
foreach net [tie_nets] {
  $net setDoNotTouch 1
}

# Soft region guidance: each guided cell starts at a random spot of its
# guide, every other cell starts at the mean position of its neighbours on
# nets of up to 32 pins, and global placement then moves every cell freely.
# The guides are dropped first, because the placer would treat them as
# fences.
expr {srand(1)}
set seeded [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  set box [lindex [$region getBoundaries] 0]
  foreach inst [$group getInsts] {
    set master [$inst getMaster]
    $inst setLocation \
      [expr {[$box xMin] + int(rand() * ([$box getDX] - [$master getWidth]))}] \
      [expr {[$box yMin] + int(rand() * ([$box getDY] - [$master getHeight]))}]
    $inst setPlacementStatus PLACED
    dict set seeded $inst 1
  }
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    dict set seeded $inst 1
  }
}
set core [$block getCoreArea]
foreach pass {1 2 3} {
  foreach inst [$block getInsts] {
    if {[dict exists $seeded $inst]} {
      continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [$net getITermCount] > 32} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && [dict exists $seeded $neighbour]} {
          set box [$neighbour getBBox]
          incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
          incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
          incr count
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    } elseif {$pass < 3} {
      continue
    } else {
      $inst setLocation [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]
    }
    $inst setPlacementStatus PLACED
    dict set seeded $inst 1
  }
}

# Global placement. The high starting density penalty keeps the seeded
# arrangement: cells spread where they start instead of first collapsing
# towards the centre. One timing-driven pass, because each pass rebuffers
# the whole design.
set routability [expr {$::env(PLACE_ROUTABILITY) ? "-routability_driven" : ""}]
global_placement -skip_initial_place -init_density_penalty 0.01 \
  -timing_driven -timing_driven_net_reweight_overflow {30} {*}$routability \
  -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

foreach net [tie_nets] {
  $net setDoNotTouch 0
}

# scan chains by location
set scan_stitch $flow_dir/scan/stitch.tcl
if {[file exists $scan_stitch]} {
  source $scan_stitch
  set scan_state "chains stitched by $scan_stitch"
} else {
  set scan_state "SCAN STITCHING NOT DONE: $scan_stitch does not exist"
  puts "\n[string repeat * 72]\n$scan_state\nthe scan stage is incomplete\n[string repeat * 72]\n"
}
set out [open $reports/scan.rpt w]
puts $out $scan_state
close $out

write_db $stage/global.odb
