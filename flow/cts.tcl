source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl

# The tree builder reconnects every load of a clock net, the root clock
# gates among them, so they are free only while it runs.
unset_dont_touch $wrapper_cells

# Every clock gate leaves synthesis as ICGx1, which drives a bank's clock
# pin or the root of a gated tree too slowly. They take ICGx4.
set lib_db [ord::get_db]
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$lib_db findMaster ICGx4_ASAP7_75t_$vt_primary]
  }
}

# The root gates stand at the clk_smp pin, where the divided trees begin.
set port_net [[$block findBTerm clk_smp] getNet]
set port_box [[$block findBTerm clk_smp] getBBox]
set root_x [expr {[$port_box xMax] + 2000}]
set root_y [expr {[$port_box yMax] + 2000}]
set root_gates {}
foreach name {u_clkgen.u_div2_gate.u_cell u_clkgen.u_div4_gate.u_cell} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock tree: root clock gate $name not found"
  }
  lappend root_gates $inst
  $inst setLocation $root_x $root_y
  $inst setPlacementStatus PLACED
}
detailed_placement

# The forwarded clock's flop, with the other loads of its output, stands
# at the pin beside its inverter and buffer, because repair may not buffer
# that output. Global placement pulled the flop to the phase counter at the
# notch corner, 140 um away, which put 717 ps between the clk_smp edge and
# the m_axis_aclk pin at SS (run r12, first tree).
set forwarded_buffer [$block findInst u_clkgen.u_aclk_buf.u_cell]
set buffer_box [$forwarded_buffer getBBox]
set forwarded_output [[[[[$forwarded_buffer findITerm A] getNet] getFirstOutput] getInst] findITerm A]
set forwarded_net [$forwarded_output getNet]
set forwarded_flop [[$forwarded_net getFirstOutput] getInst]
if {![string match u_clkgen.aclk_q* [$forwarded_flop getName]]} {
  error "clock tree: the forwarded clock's inverter is not driven by u_clkgen.aclk_q"
}
set moved [list $forwarded_flop]
foreach iterm [$forwarded_net getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && $inst ni $moved && [[$inst getBBox] yMin] < [$buffer_box yMin] - 20000} {
    lappend moved $inst
  }
}
foreach inst $moved {
  $inst setLocation [$buffer_box xMin] [expr {[$buffer_box yMin] - 2000}]
  $inst setPlacementStatus PLACED
}
detailed_placement

# clock trees
set clock_buffers [lmap size {4 8 12f 16f} { string cat BUFx${size}_ASAP7_75t_$vt_primary }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$vt_primary \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# The tree builder hangs the root gates among the clk_smp leaves, so that
# the divided trees would start a whole clk_smp tree late. They move to a
# buffer of their own on the port's net, beside the clk_smp root buffer.
foreach gate $root_gates {
  set iterm [$gate findITerm CLK]
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
set gate_pins [lmap gate $root_gates { get_pins [$gate getName]/CLK }]
insert_buffer -net [$port_net getName] -load_pins $gate_pins -buffer_cell BUFx8_ASAP7_75t_$vt_primary \
  -location [list [$block dbuToMicrons $root_x] [$block dbuToMicrons $root_y]] \
  -buffer_name clk_smp_gate_buffer -net_name clk_smp_gate_net
set gate_net [[[lindex $root_gates 0] findITerm CLK] getNet]
set gate_buffer [[$gate_net getFirstOutput] getInst]
if {![string match BUF* [[$gate_buffer getMaster] getName]] || [[$gate_buffer findITerm A] getNet] ne $port_net} {
  error "clock tree: the root gates' buffer was not inserted on the clk_smp port net"
}

# Each divided root net is buffered again from the gate, which now stands
# far from where the tree builder expected it.
detailed_placement
estimate_parasitics -placement
repair_clock_nets
set_dont_touch $wrapper_cells

set out [open $reports/root_pins.rpt w]
foreach iterm [concat [$port_net getITerms] [$gate_net getITerms]] {
  puts $out "[[$iterm getNet] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
}
close $out

# legal placement of the tree
detailed_placement
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
estimate_parasitics -placement

# Balance of the crossing: the region registers' clk_div2 leaves against
# the mean clk_smp leaf at SS. A delay buffer goes at the root of whichever
# side is early, one at a time, until the difference is within the window.
proc mean_arrival {clock pattern} {
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
    if {[string match $pattern [get_full_name [$pin instance]]]} {
      set sum [expr {$sum + [dict get $corners ss]}]
      incr count
    }
  }
  if {$count == 0} {
    error "no $clock registers match $pattern"
  }
  return [expr {$sum / $count * 1e12}]
}
set window $::env(CLOCK_BALANCE_PS)
set gate_root $gate_buffer
set out [open $reports/balance.rpt w]
for {set step 0} {$step <= 16} {incr step} {
  set smp [mean_arrival clk_smp *]
  set region [mean_arrival clk_div2 u_merge.g_region*]
  set difference [expr {$region - $smp}]
  puts $out [format "step %2d clk_smp mean %6.1f ps, region registers mean %6.1f ps, difference %6.1f ps" \
    $step $smp $region $difference]
  flush $out
  if {abs($difference) <= $window || $step == 16} {
    break
  }
  # the load of the port net that leads to the gates
  if {$difference > 0} {
    set loads {}
    foreach iterm [$port_net getITerms] {
      if {[$iterm getInst] ne $gate_root} {
        lappend loads [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      }
    }
  } else {
    set loads [list [get_pins [$gate_root getName]/A]]
  }
  insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_$vt_primary \
    -location [list [$block dbuToMicrons $root_x] [$block dbuToMicrons [expr {$root_y + 2000}]]] \
    -buffer_name clk_smp_delay_$step -net_name clk_smp_delay_net_$step
  if {$difference < 0} {
    set gate_root [[[[$gate_root findITerm A] getNet] getFirstOutput] getInst]
  }
  detailed_placement
  estimate_parasitics -placement
}
close $out

# The tree builder puts chains of delay buffers ahead of the SRAM clock
# pins, which made the banks' read clocks land up to 70 ps after the mean
# clk_div2 leaf at SS (run r12), and the same pins with the chains cut off
# landed up to 140 ps before it. Each pin moves up its chain one buffer at
# a time while it lands more than half a buffer after that mean.
proc pin_arrival {clock pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise]
  if {![dict exists $found $clock ss]} {
    error "clock tree: no $clock arrival at $pin"
  }
  return [expr {[dict get $found $clock ss] * 1e12}]
}
set macro_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  foreach {pattern pin} {fakeregfile_* rclk fakeram7_* clk} {
    if {[string match $pattern $master]} {
      lappend macro_pins [$inst findITerm $pin]
    }
  }
}
set out [open $reports/macro_clocks.rpt w]
for {set step 0} {$step < 8} {incr step} {
  set target [expr {[mean_arrival clk_div2 *] + 12}]
  set moved 0
  foreach iterm $macro_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set arrival [pin_arrival clk_div2 $name]
    set net [$iterm getNet]
    set driver [[$net getFirstOutput] getInst]
    puts $out [format "step %d %-40s %6.1f ps, target %6.1f ps, driven by %s" $step $name $arrival $target [$driver getName]]
    if {$arrival <= $target || ![string match delaybuf_* [$driver getName]]} {
      continue
    }
    $iterm disconnect
    $iterm connect [[$driver findITerm A] getNet]
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $net
    }
    incr moved
  }
  flush $out
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
close $out
report_clock_skew -setup > $reports/skew_tree.rpt

write_db $stage/tree.odb
