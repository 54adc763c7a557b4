source [file join [file dirname [info script]] setup.tcl]

read_db $::env(PLACE_DB)
set block [ord::get_db_block]
source $flow_dir/timing.tcl

# The tree builder reconnects every load of a clock net, the clock
# generator's own cells among them, so they are free only while it runs.
unset_dont_touch $wrapper_cells

# The divider, its buffers, the matched delays and the bypass muxes sit in
# one cluster at the clk_smp pin, so that the divided clocks leave the
# clock generator early. Global placement spread them towards their loads.
set port_box [[$block findBTerm clk_smp] getBBox]
set cluster_x [expr {[$port_box xMax] + 2000}]
set cluster_y [expr {[$port_box yMax] + 2000}]
set cluster {}
foreach name {
  u_clkgen.div2_q_reg u_clkgen.div4_q_reg u_clkgen.u_div2_buf.u_cell u_clkgen.u_div4_buf.u_cell
  u_clkgen.u_div2_dly.u_cell u_clkgen.u_div4_dly.u_cell u_clkgen.u_div2_mux.u_ao u_clkgen.u_div4_mux.u_ao
} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock generator cell $name not found"
  }
  lappend cluster $inst
  if {[string match *_buf.u_cell $name]} {
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && ![string match *q_reg [[$driver getInst] getName]]} {
      lappend cluster [$driver getInst]
    }
  }
}
# The divider flops and the inverters after them drive the divided roots,
# so they take the strongest sizes.
set lib_db [ord::get_db]
foreach inst $cluster {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    $inst swapMaster [$lib_db findMaster SDFHx4_ASAP7_75t_$vt_primary]
  } elseif {[string match INV* $master]} {
    $inst swapMaster [$lib_db findMaster INVx4_ASAP7_75t_$vt_primary]
  }
}
foreach inst $cluster {
  $inst setLocation $cluster_x $cluster_y
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $cluster {
  $inst setPlacementStatus FIRM
}

# Every clock gate leaves synthesis as ICGx1, which drives a bank's clock
# pin or the root of a gated tree too slowly. They take ICGx4.
foreach inst [$block getInsts] {
  if {[string match ICGx1_* [[$inst getMaster] getName]]} {
    $inst swapMaster [$lib_db findMaster ICGx4_ASAP7_75t_$vt_primary]
  }
}
detailed_placement

# clock trees
set clock_buffers [lmap size {4 8 12f 16f} { string cat BUFx${size}_ASAP7_75t_$vt_primary }]
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_$vt_primary \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# The tree builder puts each divided root buffer among its loads, far from
# the mux, whose long output wire was then slow. The root buffers move next
# to the muxes, and the trunks after them are buffered again.
foreach divider {div2 div4} {
  set mux [$block findInst u_clkgen.u_${divider}_mux.u_ao]
  set box [$mux getBBox]
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    set root [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf)} [$root getName]]} {
      $root setLocation [$box xMax] [$box yMin]
      $root setPlacementStatus PLACED
    }
  }
}
detailed_placement
estimate_parasitics -placement
repair_clock_nets

# The divider flops and the matched delays of the bypass inputs are clocked
# ahead of the clk_smp tree, from the port's own net, so that the divided
# trees start early enough to land with the clk_smp leaves.
set port_net [[$block findBTerm clk_smp] getNet]
set early_pins {
  u_clkgen.div2_q_reg CLK u_clkgen.div4_q_reg CLK
  u_clkgen.u_div2_dly.u_cell A u_clkgen.u_div4_dly.u_cell A
}
# the lockup latch after the divider flops shifts on their early clock
foreach divider {div2 div4} {
  set out [[[$block findInst u_clkgen.${divider}_q_reg] findITerm QN] getNet]
  foreach iterm [$out getITerms] {
    set load [$iterm getInst]
    if {[string match DLL* [[$load getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend early_pins [$load getName] CLK
    }
  }
}
foreach {name pin} $early_pins {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "clock tree: $name not found"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne $port_net} {
    $iterm disconnect
    $iterm connect $port_net
  }
}
# One clock buffer of their own drives the early pins, so that no register
# hangs on the port's net with no tree between (the sign-off clock check
# missed the divider flops and their lockup latch on the port net, run r09).
set early_loads [lmap {name pin} $early_pins { get_pins $name/$pin }]
insert_buffer -net [$port_net getName] -load_pins $early_loads -buffer_cell BUFx4_ASAP7_75t_$vt_primary \
  -location [list [$block dbuToMicrons $cluster_x] [$block dbuToMicrons $cluster_y]] \
  -buffer_name clk_smp_early_buffer -net_name clk_smp_early
# the buffer and its net, found from a divider flop's clock pin
set early_net [[[$block findInst u_clkgen.div2_q_reg] findITerm CLK] getNet]
set early_buffer [[$early_net getFirstOutput] getInst]
if {![string match BUF* [[$early_buffer getMaster] getName]] || [[$early_buffer findITerm A] getNet] ne $port_net} {
  error "clock tree: the early pins' buffer was not inserted on the clk_smp port net"
}
set early_buffer_pin [$early_buffer getName]/A
set_dont_touch $wrapper_cells
set out [open $reports/early_pins.rpt w]
foreach iterm [concat [$port_net getITerms] [$early_net getITerms]] {
  puts $out "[[$iterm getNet] getName] [[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[[$iterm getInst] getMaster] getName]"
}
close $out

# legal placement of the tree
detailed_placement
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
estimate_parasitics -placement

# The divided trees are longer than the clk_smp tree, so a delay chain at
# the clk_smp root brings the clk_smp leaves to 0 to 60 ps ahead of the
# region registers, which capture the dump crossing.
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
set early_names [list $early_buffer_pin]
set out [open $reports/balance.rpt w]
for {set step 0} {$step <= 24} {incr step} {
  set smp [mean_arrival clk_smp *]
  set region [mean_arrival clk_div2 u_merge.g_region*]
  puts $out [format "step %2d clk_smp mean %6.1f ps, region registers mean %6.1f ps, difference %6.1f ps" \
    $step $smp $region [expr {$region - $smp}]]
  flush $out
  if {$region - $smp <= $::env(CLOCK_BALANCE_PS) || $step == 24} {
    break
  }
  set loads {}
  foreach iterm [$port_net getITerms] {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {$name ni $early_names} {
      lappend loads [get_pins $name]
    }
  }
  insert_buffer -net [$port_net getName] -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_$vt_primary \
    -location [list [$block dbuToMicrons $cluster_x] [$block dbuToMicrons [expr {$cluster_y + 2000}]]] \
    -buffer_name clk_smp_delay_$step -net_name clk_smp_delay_net_$step
  detailed_placement
  estimate_parasitics -placement
}
close $out
report_clock_skew -setup > $reports/skew_tree.rpt

write_db $stage/tree.odb
