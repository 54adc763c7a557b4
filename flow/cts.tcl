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

# The forwarded clock. As an ordinary leaf at the die's far corner its pin
# came 483 ps after the clk_smp edge at SS (run r12, limit 420): the flop,
# inverter and buffer add about 130 ps to a leaf near 350 ps. The three
# take stronger cells, and the flop with its lockup latch hangs on a clock
# buffer of its own, fed from one of its leaf's ancestor nets. Each
# ancestor, with the buffer beside the flop or beside the ancestor's
# driver, is timed on placement estimates; the earliest pin wins among the
# candidates whose flop clock pin keeps a sharp edge and lands no earlier
# than the plan's 40 ps before the clk_smp mean, so that the flop stays
# inside its domain's spread in shift, where it is an ordinary scan_clk
# register. Without an acceptable candidate the leaf stays as built. The
# spread step below may then put a buffer ahead of the chosen one, which
# brings the flop's clock up to the floor of the scan_clk spread: in run
# r13 the pin went from 404.7 to 421.5 ps at the tree, with the flop's
# clock near that floor, so that only the flop-to-pin delay is left to
# gain. The three cells take the primary (LVT) flavour: r13's inverter and
# buffer stayed RVT (12.9 and 22.5 ps of the pin's delay at SS).
proc resize {inst pattern size} {
  set name [[$inst getMaster] getName]
  if {![regsub $pattern $name $size new_name]} {
    error "clock tree: $name of [$inst getName] is not a $pattern cell"
  }
  regsub {_ASAP7_75t_[A-Z]+$} $new_name _ASAP7_75t_$::vt_primary new_name
  set master [[ord::get_db] findMaster $new_name]
  if {$master eq "NULL"} {
    error "clock tree: no cell $new_name"
  }
  $inst swapMaster $master
}
set forwarded_inverter [[[$forwarded_buffer findITerm A] getNet] getFirstOutput]
set forwarded_inverter [$forwarded_inverter getInst]
resize $forwarded_flop {^SDFHx[0-9]+} SDFHx4
resize $forwarded_inverter {^INVxp?[0-9]+} INVx4
unset_dont_touch [get_cells [$forwarded_buffer getName]]
resize $forwarded_buffer {^BUFx[0-9]+f?} BUFx12f
set_dont_touch [get_cells [$forwarded_buffer getName]]

set riders [list [$forwarded_flop findITerm CLK]]
foreach iterm [$forwarded_net getITerms] {
  set inst [$iterm getInst]
  if {[string match DLL* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
    lappend riders [$inst findITerm CLK]
  }
}
set leaf_net [[$forwarded_flop findITerm CLK] getNet]
foreach rider $riders {
  if {[$rider getNet] ne $leaf_net} {
    error "clock tree: [[$rider getInst] getName] is not on the forwarded flop's leaf net"
  }
}
set ancestors {}
set net $leaf_net
for {set level 1} {$level <= 3} {incr level} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    break
  }
  set net [[[$driver getInst] findITerm A] getNet]
  lappend ancestors $level $net [$driver getInst]
}

proc forwarded_pin_arrival {} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin [get_ports m_axis_aclk]] vertices] end]
  set found [::clock_arrival::edges $vertex rise max]
  if {![dict exists $found {m_axis_aclk ss rise}]} {
    error "clock tree: no m_axis_aclk arrival at its pin"
  }
  return [expr {[dict get $found {m_axis_aclk ss rise}] * 1e12}]
}
proc forwarded_candidate {flop} {
  set name [$flop getName]/CLK
  set arrival [pin_arrival clk_smp $name]
  set slew [get_property [get_pins $name] slew_max]
  return [list [forwarded_pin_arrival] $arrival $slew]
}
set slew_limit 50.0
set lower [expr {[mean_arrival clk_smp *] - 40}]
set out [open $reports/forwarded_clock.rpt w]
puts $out [format "clk_smp mean %.1f ps, lowest clock pin arrival allowed %.1f ps, clock pin slew limit %.0f ps (SS)" \
  [expr {$lower + 40}] $lower $slew_limit]
estimate_parasitics -placement
lassign [forwarded_candidate $forwarded_flop] pin_time clock_time slew
puts $out [format "%-36s pin %6.1f ps  clock pin %6.1f ps  slew %6.1f ps" "leaf as built" $pin_time $clock_time $slew]
set best {}
set best_time $pin_time

set own_buffer [odb::dbInst_create $block [$lib_db findMaster BUFx12f_ASAP7_75t_$vt_primary] forwarded_clock_buffer]
set own_net [odb::dbNet_create $block forwarded_clock_net]
$own_net setSigType CLOCK
[$own_buffer findITerm Y] connect $own_net
foreach rider $riders {
  $rider disconnect
  $rider connect $own_net
}
set flop_box [$forwarded_flop getBBox]
foreach {level net driver} $ancestors {
  [$own_buffer findITerm A] disconnect
  [$own_buffer findITerm A] connect $net
  foreach {where x y} [list "beside the flop" [$flop_box xMin] [expr {[$flop_box yMin] + 270}] \
                          "beside the driver" [[$driver getBBox] xMin] [[$driver getBBox] yMin]] {
    $own_buffer setLocation $x $y
    $own_buffer setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [forwarded_candidate $forwarded_flop] pin_time clock_time slew
    set ok [expr {$slew <= $slew_limit && $clock_time >= $lower}]
    puts $out [format "%-36s pin %6.1f ps  clock pin %6.1f ps  slew %6.1f ps  %s" \
      "level $level [$net getName] $where" $pin_time $clock_time $slew [expr {$ok ? "acceptable" : "rejected"}]]
    flush $out
    if {$ok && $pin_time < $best_time} {
      set best [list $net $x $y]
      set best_time $pin_time
    }
  }
}
if {$best eq ""} {
  foreach rider $riders {
    $rider disconnect
    $rider connect $leaf_net
  }
  odb::dbInst_destroy $own_buffer
  odb::dbNet_destroy $own_net
  puts $out "chosen: the leaf as built"
} else {
  lassign $best net x y
  [$own_buffer findITerm A] disconnect
  [$own_buffer findITerm A] connect $net
  $own_buffer setLocation $x $y
  $own_buffer setPlacementStatus PLACED
  if {[llength [$leaf_net getITerms]] == 1} {
    set driver [[$leaf_net getFirstOutput] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $leaf_net
  }
  puts $out [format "chosen: own buffer on %s, pin %.1f ps" [$net getName] $best_time]
}
close $out
detailed_placement
estimate_parasitics -placement

# Spread of the sample trees. In shift the three sample trees are one
# clock, scan_clk, whose skew is the latest leaf of any of them less the
# earliest. The latest are the region registers' clk_div2 leaves, behind
# their clock gates and balanced against the clk_smp mean; the earliest are
# clk_smp leaves near the root (85.8 ps in all on this tree stage before
# this step, run r13). Each sample leaf net with a register that lands
# more than CLOCK_SPREAD_PS before the latest sample leaf at SS gets a
# copy of its leaf buffer ahead of it, in up to five rounds; a copy loads
# the net above as the leaf buffer did, so that the other leaves on that
# net keep their arrival. The latest leaf, and with it every insertion
# delay, stays as it was. Run r13 needed clk_smp leaves only; in run r14
# the step left 84.9 ps after three rounds, the earliest leaf then a
# clk_div4 one (300.4 ps against a latest of 385.3), so the divided leaves
# take part too. A leaf net that another cell than a buffer drives (a
# clock gate) is left as it is and
# listed.
proc late_sample_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [sta::all_registers -clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    # clock gates are no leaves
    if {[::clock_arrival::active_edge $vertex] eq ""} {
      continue
    }
    set edges [::clock_arrival::edges $vertex rise max]
    foreach clock {clk_smp clk_div2 clk_div4} {
      if {[dict exists $edges [list $clock ss rise]]} {
        lappend found [list [[sta::sta_to_db_pin $pin] getNet] $clock \
          [expr {[dict get $edges [list $clock ss rise]] * 1e12}]]
      }
    }
  }
  return $found
}
set spread_limit $::env(CLOCK_SPREAD_PS)
set pads 0
set gated {}
set out [open $reports/clock_spread.rpt w]
set last_round 5
for {set round 0} {$round <= $last_round} {incr round} {
  set arrivals [late_sample_arrivals]
  set latest [tcl::mathfunc::max {*}[lmap record $arrivals { lindex $record 2 }]]
  set floor [expr {$latest - $spread_limit}]
  set early {}
  foreach record $arrivals {
    lassign $record net clock time
    if {$time < $floor} {
      set driver [[$net getFirstOutput] getInst]
      if {[string match BUF* [[$driver getMaster] getName]]} {
        dict set early $net 1
      } else {
        dict set gated [$net getName] [list $clock [[$driver getMaster] getName] $time]
      }
    }
  }
  foreach clock {clk_smp clk_div2 clk_div4} {
    set times [lmap record $arrivals { expr {[lindex $record 1] eq $clock ? [lindex $record 2] : [continue]} }]
    puts $out [format "round %d %-8s %5d pins %6.1f .. %6.1f ps" $round $clock [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set earliest [tcl::mathfunc::min {*}[lmap record $arrivals { lindex $record 2 }]]
  puts $out [format "round %d spread %.1f ps (latest %.1f, earliest %.1f), sample leaf nets with a buffer before %.1f ps: %d" \
    $round [expr {$latest - $earliest}] $latest $earliest $floor [dict size $early]]
  flush $out
  if {[dict size $early] == 0 || $round == $last_round} {
    break
  }
  foreach net [dict keys $early] {
    set leaf_buffer [[$net getFirstOutput] getInst]
    set pad [odb::dbInst_create $block [$leaf_buffer getMaster] clock_spread_$pads]
    set pad_net [odb::dbNet_create $block clock_spread_net_$pads]
    $pad_net setSigType CLOCK
    set input [$leaf_buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $pad_net
    [$pad findITerm A] connect $feed
    [$pad findITerm Y] connect $pad_net
    lassign [$leaf_buffer getLocation] x y
    $pad setLocation $x $y
    $pad setPlacementStatus PLACED
    incr pads
  }
  detailed_placement
  estimate_parasitics -placement
}
dict for {name record} $gated {
  puts $out [format "left as it is, driven by no buffer: %s (%s, %s, %.1f ps)" $name {*}$record]
}
puts $out "clock buffers added: $pads"
close $out

report_clock_skew -setup > $reports/skew_tree.rpt

write_db $stage/tree.odb
