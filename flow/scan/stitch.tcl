set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set pclk_chain 7
set chain_limit 1200
set latch_master [$db findMaster DLLx1_ASAP7_75t_R]

# clock of a clock net: back through buffers, inverters and clock gates to a
# port, or to a root clock gate of acs_clkgen
proc clock_domain {net} {
  for {set depth 0} {$depth < 100} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {clk_smp pclk}} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {[regexp {u_clkgen[./]u_div([24])_gate} [$inst getName] -> ratio]} {
      return clk_div$ratio
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

# flops by clock, in rows of bands that alternate direction
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set flops [dict create clk_smp {} clk_div2 {} clk_div4 {} pclk {}]
set first_stages {}
set untraced {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 811 "scan stitch: [$inst getName] is not placed"
  }
  set domain [clock_domain [[$inst findITerm CLK] getNet]]
  if {$domain eq ""} {
    lappend untraced [$inst getName]
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $band}]
  set key [expr {$row % 2 ? -$x : $x}]
  set record [list $inst $row $key $domain]
  set qn [[$inst findITerm QN] getNet]
  if {[string match *stage1_q* [$inst getName]] || ($qn ne "NULL" && [string match *stage1_q* [$qn getName]])} {
    lappend first_stages $inst
  }
  dict lappend flops $domain $record
}
if {[llength $untraced]} {
  utl::error FLW 812 "scan stitch: no clock port found for [llength $untraced] flops, [lrange $untraced 0 4]"
}

# synchronizer stages are known by their register names only
if {![llength $first_stages]} {
  utl::error FLW 820 "scan stitch: no stage1_q flop found, so synthesis has dropped the register names"
}

proc by_location {records} {
  set ordered {}
  foreach record [lsort -integer -index 1 [lsort -integer -index 2 $records]] {
    lappend ordered [list [lindex $record 0] [lindex $record 3]]
  }
  return $ordered
}

# the sample domains one after another, with a lockup latch at each change
set sample {}
foreach domain {clk_smp clk_div2 clk_div4} {
  set sample [concat $sample [by_location [dict get $flops $domain]]]
}
set pclk_flops [by_location [dict get $flops pclk]]
if {[llength $pclk_flops] == 0 || [llength $pclk_flops] > $chain_limit} {
  utl::error FLW 814 "scan stitch: [llength $pclk_flops] pclk flops do not fit chain $pclk_chain"
}
set sample_chains [expr {$chain_count - 1}]
set sample_count [llength $sample]
if {$sample_count > $sample_chains * $chain_limit} {
  utl::error FLW 815 "scan stitch: $sample_count sample-side flops exceed $sample_chains chains of $chain_limit"
}

set chains [dict create]
set start 0
for {set chain 0} {$chain < $sample_chains} {incr chain} {
  set length [expr {$sample_count / $sample_chains + ($chain < $sample_count % $sample_chains)}]
  dict set chains $chain [lrange $sample $start [expr {$start + $length - 1}]]
  incr start $length
}
dict set chains $pclk_chain $pclk_flops

# a chain that ends on a synchronizer's first stage would load that stage with
# the scan output, so the last flop trades places with the nearest other one
dict for {chain members} $chains {
  set last [expr {[llength $members] - 1}]
  if {[lindex $members $last 0] ni $first_stages} {
    continue
  }
  for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
    if {[lindex $members $index 0] ni $first_stages && [lindex $members $index 1] eq [lindex $members $last 1]} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 816 "scan stitch: chain $chain has no flop to end on"
  }
  set moved [lindex $members $index]
  lset members $index [lindex $members $last]
  lset members $last $moved
  dict set chains $chain $members
}

# ports, through any port buffer
proc scan_input_net {block port} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      set net [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc tie_low_load {block port} {
  set bterm [$block findBTerm $port]
  set load $bterm
  set net [$bterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match TIELO* $master]} {
        return [list $load $net $inst]
      }
      if {[string match BUF* $master]} {
        set load [$inst findITerm A]
        set net [$load getNet]
      }
    }
  }
  utl::error FLW 817 "scan stitch: $port is not tied low"
}

# The forwarded clock's flop drives a don't-touch net, which takes its
# chain link all the same.
proc connect_link {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc link_net {block inst chain index} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block scan_chain${chain}_link$index]
    [$inst findITerm QN] connect $net
  }
  return $net
}

if {![info exists ::env(REPORTS_DIR)]} {
  utl::error FLW 821 "scan stitch: REPORTS_DIR is not set"
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report [format "%-6s %7s %8s  %-32s %-40s %s" chain flops lockups domains head tail]
dict for {chain members} [lsort -integer -stride 2 -index 0 $chains] {
  set net [scan_input_net $block scan_in\[$chain\]]
  set previous ""
  set lockups 0
  set domains {}
  set position 0
  foreach member $members {
    lassign $member inst domain
    # A lockup latch also follows a flop whose output net repair may not
    # buffer, so that the next scan input needs no hold buffer.
    if {$previous ne "" && ($domain ne [lindex $previous 1] || [$net isDoNotTouch])} {
      set source [lindex $previous 0]
      incr lockups
      set latch [odb::dbInst_create $block $latch_master scan_chain${chain}_lockup$lockups]
      [$latch findITerm CLK] connect [[$source findITerm CLK] getNet]
      connect_link [$latch findITerm D] $net
      set net [odb::dbNet_create $block scan_chain${chain}_lockup${lockups}_out]
      [$latch findITerm Q] connect $net
      lassign [$source getLocation] x y
      $latch setLocation [expr {$x + [[$source getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
    }
    [$inst findITerm SI] disconnect
    connect_link [$inst findITerm SI] $net
    set net [link_net $block $inst $chain [incr position]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set previous $member
  }

  lassign [tie_low_load $block scan_out\[$chain\]] load tie_net tie
  $load disconnect
  connect_link $load $net
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set line [format "%-6d %7d %8d  %-32s %-40s %s" $chain [llength $members] $lockups [join $domains ,] \
    [[lindex $members 0 0] getName] [[lindex $members end 0] getName]]
  puts $report $line
  puts "scan stitch: $line"
}
close $report

# Every scan input passes a buffer of its own at the port: the chains are
# stitched after the port buffers went in, so the scan inputs had none, and
# the sign-off check of port buffers missed them (run r09).
set port_buffer_master [$db findMaster BUFx2_ASAP7_75t_$vt_primary]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  set net [$port getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set master [[[lindex $loads 0] getInst] getMaster]
    if {[string match BUF* [$master getName]]} {
      continue
    }
  }
  set buffer [odb::dbInst_create $block $port_buffer_master scan_in${chain}_port_buffer]
  set buffered [odb::dbNet_create $block scan_in${chain}_port_net]
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffered
  # at the pin, inside the core; placement legalizes it
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: scan_in\[$chain\] buffered by scan_in${chain}_port_buffer"
}

set scan_in_low [$block findNet scan_si_low]
if {$scan_in_low ne "NULL"} {
  if {[llength [$scan_in_low getITerms]] > 1} {
    utl::error FLW 818 "scan stitch: [expr {[llength [$scan_in_low getITerms]] - 1}] SI pins are still tied low"
  }
  odb::dbInst_destroy [$block findInst scan_si_tie]
  odb::dbNet_destroy $scan_in_low
}
