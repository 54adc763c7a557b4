set root [file dirname [file dirname [file normalize [info script]]]]
set check $root/scripts/check_floorplan.tcl
set good [file normalize $::env(ODB)]

proc run_check {database overrides} {
  global check
  set saved {}
  foreach {name value} [concat [list ODB $database] $overrides] {
    lappend saved $name $::env($name)
    set ::env($name) $value
  }
  set failed [catch {exec openroad -exit -no_init $check 2>@1} output]
  foreach {name value} $saved {
    set ::env($name) $value
  }
  return [list $failed $output]
}

set faults {
  rotated_macro {
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
      }
    }
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setPlacementStatus LOCKED
  } {} {macro: .* is at R90}

  off_track_macro {
    set macro ""
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set macro $inst
        break
      }
    }
    lassign [$macro getLocation] x y
    $macro setPlacementStatus PLACED
    $macro setLocation $x [expr {$y - round(0.27 * [$block getDbUnitsPerMicron])}]
    $macro setPlacementStatus LOCKED
  } {} {macro pins: [0-9]+ of [0-9]+ M4 pins of .* lie off the M4 tracks}

  moved_pin {
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    place_pin -pin_name {smp_data[0]} -layer M5 -pin_size {0.024 0.024} -force_to_die_boundary \
      -location [list [expr {0.25 * [$die xMax] / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  } {} {pins: smp_data\[0\] of the sample interface is top}

  broken_chain {
    set port_net [[$block findBTerm {scan_in[3]}] getNet]
    # through the port buffer
    set port_load [lindex [$port_net getITerms] 0]
    if {[[$port_load getMTerm] getName] ne "SI"} {
      set port_net [[[$port_load getInst] findITerm Y] getNet]
    }
    foreach iterm [$port_net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set first [$iterm getInst]
      }
    }
    set link [[$first findITerm QN] getNet]
    foreach iterm [$link getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        $iterm disconnect
      }
    }
  } {} {scan: chain 3 is broken}

  root_gate_on_scan_en {
    # the clk_div2 root gate's test enable moved from test_mode to scan_en
    set gate [$block findInst u_clkgen.u_div2_gate.u_cell]
    $gate setDoNotTouch 0
    set enable [$gate findITerm SE]
    $enable disconnect
    $enable connect [[$block findBTerm scan_en] getNet]
  } {} {scan: the test enable of u_clkgen.u_div2_gate.u_cell does not come from test_mode}

  low_utilization {
    # combinational cells removed until the check's figure falls from the
    # good database's to 47.25%, in the gap between 47% and the band's 47.5%
    set total 0.0
    set cells {}
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master getType] eq "CORE_SPACER"} {
        continue
      }
      set area [expr {double([$master getWidth]) * [$master getHeight]}]
      set total [expr {$total + $area}]
      if {![$master isBlock] && [$master getType] eq "CORE" && ![$master isSequential]} {
        lappend cells $inst $area
      }
    }
    set removed 0.0
    foreach {inst area} $cells {
      if {$removed >= $total * (1.0 - 47.25 / $good_utilization)} {
        break
      }
      odb::dbInst_destroy $inst
      set removed [expr {$removed + $area}]
    }
  } {} {utilization: 47\.[0-4][0-9]% lies outside 47\.5% to 65%}

  wrong_layer {} {MAX_ROUTING_LAYER M8} {layers: the flow routes signals on M2 to M8}

  grown_outline {} {DIE_SIZE {190.08 162.00}} {outline: the flow's DIE_SIZE is 190.08 x 162.00 um}

  high_wire {
    set net [[$block findBTerm {smp_data[0]}] getNet]
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    $encoder newPath [[[ord::get_db] getTech] findLayer M8] ROUTED
    $encoder addPoint 10000 10000
    $encoder addPoint 12000 10000
    $encoder end
  } {} {layers: 1 signal nets have wires above M7}
}

set result [run_check $good {}]
if {[lindex $result 0]} {
  puts [lindex $result 1]
  puts "faults: the good database fails the check"
  exit 1
}
puts "faults: good database passes"
if {![regexp -line {^utilization ([0-9.]+)% of} [lindex $result 1] -> good_utilization]} {
  puts "faults: the good database's utilization is not in the check's output"
  exit 1
}

set caught 0
foreach {name plant overrides expected} $faults {
  set database [file rootname $good]_$name.odb
  set script [file rootname $good]_$name.tcl
  set out [open $script w]
  puts $out "read_db $good"
  puts $out {set block [ord::get_db_block]}
  puts $out "set good_utilization $good_utilization"
  puts $out $plant
  puts $out "write_db $database"
  close $out
  if {[catch {exec openroad -exit -no_init $script 2>@1} output]} {
    puts $output
    puts "faults: $name could not be planted"
    continue
  }
  lassign [run_check $database $overrides] failed output
  if {$failed && [regexp -line "^MISS $expected.*$" $output line]} {
    puts "faults: $name caught, $line"
    incr caught
  } else {
    puts $output
    puts "faults: $name NOT caught"
  }
}
if {$caught != [llength $faults] / 4} {
  exit 1
}
puts "faults: all caught"
exit 0
