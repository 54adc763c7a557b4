set root [file dirname [file dirname [file normalize [info script]]]]

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "ERROR setting $name is not given"
    exit 1
  }
  return $default
}

set database [setting ODB]
set mode [setting MODE]
set corner [setting CORNER]
if {$mode ni {func shift}} {
  puts "ERROR MODE is $mode, not func or shift"
  exit 1
}
if {$corner ni {ss ff}} {
  puts "ERROR CORNER is $corner, not ss or ff"
  exit 1
}
set report_file [file normalize [setting REPORT $root/build/clock_check/${mode}_$corner.rpt]]
set pair_file [file rootname $report_file]_pairs.txt
file mkdir [file dirname $report_file]
file delete $report_file $pair_file

# report lines, and the verdicts that close the report
set lines {}
set verdicts {}
set failures 0
proc say {{text ""}} {
  lappend ::lines $text
  puts $text
}
proc judge {pass text} {
  if {!$pass} {
    incr ::failures
  }
  lappend ::verdicts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}
proc finish {} {
  say
  say "checks"
  foreach verdict $::verdicts {
    say $verdict
  }
  set out [open $::report_file w]
  puts $out [join $::lines \n]
  close $out
  puts "clock check: $::failures failures, report in $::report_file"
  exit [expr {$::failures > 0}]
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

proc stats {values} {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  list [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]
}

# Late arrival of each clock's rising edge at a pin. A pin that sees a clock
# only inverted keeps the arrival of its falling transition. Ideal clocks
# and clock tags that cannot be read are returned apart.
proc arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] end]
  foreach transition {rise fall} {
    set paths [$vertex path_iterator $transition max]
    while {[$paths has_next]} {
      set path [$paths next]
      set tag [$path tag]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock (prop|ideal)\)} $tag -> clock edge kind]} {
        if {[string match "*(clock *" $tag]} {
          dict set found unread $tag
        }
        continue
      }
      if {$kind eq "ideal"} {
        dict set found ideal $clock
        continue
      }
      if {$edge ne "^"} {
        continue
      }
      set time [expr {[$path arrival] - [[sta::find_clock $clock] time rise]}]
      set key [list $clock $transition]
      if {![dict exists $found $key] || $time > [dict get $found $key]} {
        dict set found $key $time
      }
    }
    $paths finish
  }
  set result {}
  dict for {key time} $found {
    if {$key in {unread ideal}} {
      dict set result $key $time
      continue
    }
    lassign $key clock transition
    if {$transition eq "rise" || ![dict exists $found [list $clock rise]]} {
      dict set result clocks $clock $time
    }
  }
  return $result
}

# Root of the clock path that ends at a pin (a clock port or a bypass mux),
# the buffers and inverters passed on the way, and the net of largest fanout
# on it. Each net of the clock network is traced once.
proc branch_of {pin} {
  global traced branch_roots
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {none 0 0 {}}
  }
  set key [get_full_name $net]
  if {[info exists traced($key)]} {
    return $traced($key)
  }
  set traced($key) [list loop 0 0 $key]
  set driver ""
  set loads 0
  foreach member [get_pins -quiet -of_objects $net] {
    if {[get_property $member direction] eq "output"} {
      set driver $member
    } else {
      incr loads
    }
  }
  set ports [get_ports -quiet -of_objects $net]
  foreach port $ports {
    if {[get_property $port direction] eq "output"} {
      incr loads
    }
  }
  set result [list none 0 $loads $key]
  if {$driver eq ""} {
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set result [list [get_full_name $port] 0 $loads $key]
      }
    }
  } else {
    set cell [get_cells -of_objects $driver]
    if {[dict exists $branch_roots [get_full_name $cell]]} {
      set result [list [dict get $branch_roots [get_full_name $cell]] 0 $loads $key]
    } else {
      set master [get_lib_cells -of_objects $cell]
      set repeater [expr {[get_property $master is_buffer] || [get_property $master is_inverter]}]
      foreach input [get_pins -of_objects $cell -filter "direction == input"] {
        if {[sta::is_clock $input]} {
          lassign [branch_of $input] source levels widest widest_net
          if {$loads > $widest} {
            set widest $loads
            set widest_net $key
          }
          set result [list $source [expr {$levels + $repeater}] $widest $widest_net]
          break
        }
      }
    }
  }
  set traced($key) $result
  return $result
}

if {[catch {
  source $root/flow/platform.tcl
  source $root/flow/util.tcl
  suppress_message STA 1212
  set_thread_count 4

  # one corner in this session
  define_corners $corner
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
  read_db $database
  if {[ord::get_db_block] eq "NULL"} {
    error "no block in $database"
  }

  # The mode's constraints go through the flow's own timing setup, so that
  # wire RC, derates and dont_touch match the flow. The SDC takes its port
  # budgets from the mean register arrival once the tree is marked built.
  set ::clock_tree_built 1
  set ::env(SDC) $root/constraints/$mode.sdc
  source $root/flow/timing.tcl
  set_propagated_clock [all_clocks]

  # parasitics
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    if {![file exists $::env(SPEF)]} {
      error "SPEF $::env(SPEF) not found"
    }
    read_spef $::env(SPEF)
    set parasitics "read from $::env(SPEF)"
  } elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set parasitics "estimated from the global routes"
  } else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
  }
  sta::worst_slack_cmd max
} message]} {
  say "ERROR $message"
  judge 0 "setup: the database, libraries or constraints could not be loaded"
  finish
}

say "database $database"
say "mode $mode, corner $corner, parasitics $parasitics"
say "late arrival of each clock's rising edge from its source port, SDC derates applied, in ps"

set expected [dict get {func {clk_smp clk_div2 clk_div4 m_axis_aclk pclk} shift {scan_clk m_axis_aclk pclk}} $mode]
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
foreach clock $expected {
  if {$clock ni $defined} {
    judge 0 "clocks: $clock is not defined in $mode"
  } elseif {![get_property [get_clocks $clock] is_propagated]} {
    judge 0 "clocks: $clock is not propagated"
  }
}

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

# the bypass muxes root the divided branches in both modes
set branch_roots {}
set dividers {}
foreach {branch mux} {clk_div2 u_clkgen.u_div2_mux.u_ao clk_div4 u_clkgen.u_div4_mux.u_ao} {
  if {[get_cells -quiet $mux] eq ""} {
    judge 0 "branches: the bypass mux $mux is missing"
    continue
  }
  dict set branch_roots $mux $branch

  # divider flop behind the clock buffer on the divided input
  set pin [get_pins $mux/B1]
  for {set depth 0} {$depth < 6} {incr depth} {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {$driver eq ""} {
      break
    }
    set cell [get_cells -of_objects $driver]
    if {[dict exists $registers [get_full_name $cell]]} {
      dict set dividers [get_full_name $cell] $branch
      break
    }
    set pin [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}
if {[dict size $dividers] != 2} {
  judge 0 "branches: the divider flops behind the bypass muxes are not both found"
}

# sinks: flop, latch and SRAM clock pins
set kinds {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set kinds [get_full_name $pin] flop
}
foreach pin [all_registers -level_sensitive -clock_pins] {
  dict set kinds [get_full_name $pin] latch
}
set macro_count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macro_count
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
      dict set kinds [get_full_name $pin] macro
    }
  }
}
if {$macro_count == 0} {
  judge 0 "sinks: the database holds no SRAM macro"
}

# The lockup latch after the divider flops shifts on their early clock, so
# it is kept apart from the tree's sinks with them.
set latch_cells {}
dict for {name kind} $kinds {
  if {$kind eq "latch"} {
    dict set latch_cells [get_full_name [get_cells -of_objects [get_pins $name]]] 1
  }
}
foreach divider [dict keys $dividers] {
  foreach out [get_pins -of_objects [get_cells $divider] -filter "direction == output"] {
    foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $out] -filter "direction == input"] {
      set cell [get_full_name [get_cells -of_objects $load]]
      if {[dict exists $latch_cells $cell] && [get_property $load lib_pin_name] eq "D"} {
        dict set dividers $cell [dict get $dividers $divider]
      }
    }
  }
}

# With scan_en at 1, OpenSTA drops the CLK to GCLK arc of every clock gate,
# and the registers behind the gates see no clock. Those sinks are counted,
# and the shift arrivals are then taken with scan_en at 0, which leaves the
# bypass muxes and every clock cell as they are. Every flop in shift times
# only its scan input, so scan_en at 0 also exposes the functional crossings.
if {$mode eq "shift"} {
  set lost 0
  dict for {name kind} $kinds {
    if {![dict exists [arrivals [get_pins $name]] clocks]} {
      incr lost
    }
  }
  if {$lost} {
    judge 0 "sinks: $lost clock pins see no clock under the shift constraints as read, with the clock gates cut at scan_en 1"
  }
  set_case_analysis 0 [get_ports scan_en]
  sta::worst_slack_cmd max
  say "shift arrivals and crossings are taken with scan_en at 0"
}

# arrivals at every sink, the divider flops kept apart
set sinks {}
set arrival_at {}
set divider_times {}
set unclocked {}
set ideal {}
set unread {}
dict for {name kind} $kinds {
  set pin [get_pins $name]
  set cell [get_full_name [get_cells -of_objects $pin]]
  set found [arrivals $pin]
  if {[dict exists $found ideal]} {
    lappend ideal $name
  }
  if {[dict exists $found unread]} {
    lappend unread "$name ([dict get $found unread])"
  }
  if {![dict exists $found clocks]} {
    lappend unclocked $name
    continue
  }
  lassign [branch_of $pin] source levels widest widest_net
  dict for {clock time} [dict get $found clocks] {
    dict set arrival_at $name [list $clock $time $source]
    if {[dict exists $dividers $cell]} {
      dict set divider_times $cell [list $clock $time]
    } else {
      dict lappend sinks $clock [list $name $kind $time $source $levels $widest $widest_net]
    }
  }
}
# a clock net left out of the SPEF would be timed without its wire
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found \d+ unannotated drivers} $log]} {
    judge 0 "parasitics: the annotation report cannot be read"
  }
  set bare {}
  foreach line [split $log \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set port [get_ports -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
      set net [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
    } elseif {$port ne ""} {
      set net [[sta::sta_to_db_port $port] getNet]
      set net [expr {$net eq "NULL" ? "" : [$net getName]}]
    } else {
      lappend bare "$name (not found)"
      continue
    }
    if {$net ne "" && [info exists traced($net)]} {
      lappend bare $net
    }
  }
  judge [expr {![llength $bare]}] "parasitics: [llength $bare] clock nets without SPEF parasitics[expr {[llength $bare] ? ", first [lindex $bare 0]" : ""}]"
}

foreach {list text} [list $ideal "see an ideal clock" $unread "carry clock tags that cannot be read" \
                          $unclocked "are reached by no clock"] {
  if {[llength $list]} {
    judge 0 "sinks: [llength $list] clock pins $text, first [lindex $list 0]"
  }
}

# the branch that each sample clock must come through
set branches [dict get {
  func {clk_smp clk_smp clk_div2 clk_div2 clk_div4 clk_div4 pclk pclk}
  shift {scan_clk {clk_smp clk_div2 clk_div4} pclk pclk}
} $mode]

say
say [format "%-10s %6s %6s %6s %6s %8s %8s %8s %8s %7s %7s" clock sinks flops latches macros \
  min mean max skew levels fanout]
set skews {}
set insertions {}
set macro_lines {}
foreach clock $expected {
  if {$clock eq "m_axis_aclk"} {
    continue
  }
  if {![dict exists $sinks $clock]} {
    judge 0 "sinks: $clock reaches no register"
    continue
  }
  set times {}
  set register_times {}
  set counts {flop 0 latch 0 macro 0}
  set levels {}
  set widest 0
  set widest_net ""
  set strays {}
  foreach sink [dict get $sinks $clock] {
    lassign $sink name kind time source level fanout net
    lappend times $time
    dict incr counts $kind
    lappend levels $level
    if {$fanout > $widest} {
      set widest $fanout
      set widest_net $net
    }
    if {$source ni [dict get $branches $clock]} {
      lappend strays "$name from $source"
    }
    if {$kind eq "macro"} {
      lappend macro_lines [format "%-48s %-10s %8s" $name $clock [ps $time]]
    } else {
      lappend register_times $time
    }
  }
  lassign [stats $times] low mean high
  dict set skews $clock [expr {$high - $low}]
  dict set insertions $clock $high
  say [format "%-10s %6d %6d %6d %6d %8s %8s %8s %8s %3d-%-3d %7d" $clock [llength $times] \
    [dict get $counts flop] [dict get $counts latch] [dict get $counts macro] \
    [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $widest]
  if {[dict get $counts macro] && [llength $register_times]} {
    lassign [stats $register_times] low mean high
    say [format "%-10s %6d %27s %8s %8s %8s %8s" "  no SRAM" [llength $register_times] "" \
      [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  }
  if {[llength $strays]} {
    judge 0 "branches: [llength $strays] $clock sinks come through another branch, first [lindex $strays 0]"
  }

  # The tree leaves of this block drive about 25 pins each, while a clock
  # net left unbuffered drives hundreds, so 64 tells a built tree apart.
  set shallowest [tcl::mathfunc::min {*}$levels]
  judge [expr {$shallowest >= 1 && $widest <= 64}] \
    "tree $clock at least $shallowest buffers before every sink, widest clock net $widest_net with $widest pins, limit 64"
}

# SRAM clock pins, also counted above
say
say "SRAM clock pins"
foreach line $macro_lines {
  say $line
}
set macro_pins [llength [lsearch -all [dict values $kinds] macro]]
if {[llength $macro_lines] != $macro_pins} {
  judge 0 "sinks: [llength $macro_lines] of $macro_pins SRAM clock pins have an arrival"
}

# divider flops and their lockup latch, clocked ahead of the tree
say
say "divider flops and lockup latch, clocked ahead of the tree"
dict for {cell entry} $divider_times {
  lassign $entry clock time
  say [format "%-48s %-10s %8s" $cell $clock [ps $time]]
}

# forwarded clock at its port
set aclk_pin [sta::get_port_pin [get_ports -quiet m_axis_aclk]]
set found [arrivals $aclk_pin]
if {[dict exists $found clocks m_axis_aclk]} {
  set aclk_time [dict get $found clocks m_axis_aclk]
  dict set insertions m_axis_aclk $aclk_time
  say
  say [format "%-48s %-10s %8s" "port m_axis_aclk" m_axis_aclk [ps $aclk_time]]
} else {
  judge 0 "sinks: m_axis_aclk has no arrival at its port"
}

# A start that is a register output stands for the clock pin of that
# register with an arc to it, which tells a macro's clocks apart.
set clock_pins {}
dict for {name kind} $kinds {
  dict lappend clock_pins [get_full_name [get_cells -of_objects [get_pins $name]]] $name
}
proc cell_of {pin} {
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
    return ""
  }
  return $name
}
proc launch_pin {start} {
  set cell [cell_of $start]
  if {![dict exists $::clock_pins $cell]} {
    return ""
  }
  set candidates [dict get $::clock_pins $cell]
  if {[llength $candidates] == 1} {
    return [lindex $candidates 0]
  }
  foreach name $candidates {
    if {[llength [get_timing_edges -quiet -from [get_pins $name] -to $start]]} {
      return $name
    }
  }
  return ""
}

# crossing pairs between the clk_smp leaves and each divided branch
set groups {}
dict for {name entry} $arrival_at {
  dict lappend groups [lindex $entry 2] $name
}
set lags {}
set pair_out [open $pair_file w]
say
if {$mode eq "shift"} {
  say "scan_clk leaves are paired by branch: the clk_smp port, and the clk_div2 and clk_div4 bypass muxes"
}
say [format "%-22s %6s %8s %8s %8s   %s" "crossing" pairs min mean max "capture - launch"]
set worst_lines {}

# Each endpoint that a launch leaf reaches by a timed path is paired with
# every launch register in its fan-in, over the arcs the constraints leave
# enabled. Paths counted for each endpoint would stop at a cap.
foreach divided {clk_div2 clk_div4} {
  foreach {launch capture} [list clk_smp $divided $divided clk_smp] {
    set direction "$launch -> $capture"
    if {![dict exists $groups $launch] || ![dict exists $groups $capture]} {
      judge 0 "crossings: no $launch or $capture leaves to pair"
      continue
    }
    set ends [find_timing_paths -from [get_pins [dict get $groups $launch]] \
      -to [get_cells -of_objects [get_pins [dict get $groups $capture]]] \
      -path_delay max -group_path_count 1000000 -endpoint_path_count 1]
    set pairs {}
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set stop [get_property $end endpoint_clock_pin]
      if {$stop in {"" NULL} || [cell_of $stop] eq "" || [cell_of $stop] ne [cell_of $endpoint]} {
        continue
      }
      set stop [get_full_name $stop]
      if {![dict exists $arrival_at $stop]} {
        continue
      }
      foreach pin [get_fanin -to $endpoint -startpoints_only -flat -trace_arcs enabled] {
        set start [get_full_name $pin]
        if {![dict exists $arrival_at $start]} {
          set start [launch_pin $pin]
        }
        if {$start eq "" || ![dict exists $arrival_at $start] || [lindex [dict get $arrival_at $start] 2] ne $launch} {
          continue
        }
        set launch_time [lindex [dict get $arrival_at $start] 1]
        set capture_time [lindex [dict get $arrival_at $stop] 1]
        dict set pairs "$start $stop" [expr {$capture_time - $launch_time}]
      }
    }
    if {![dict size $pairs]} {
      say [format "%-22s %6d" $direction 0]
      if {$launch eq "clk_smp"} {
        judge 0 "crossings: no timed path from clk_smp to $capture"
      }
      continue
    }
    set region {}
    dict for {key difference} $pairs {
      puts $pair_out [format "%-22s %8s  %s -> %s" $direction [ps $difference] {*}$key]
      if {[string match u_merge.g_region* [lindex $key 1]]} {
        lappend region $difference
      }
    }
    set differences [dict values $pairs]
    lassign [stats $differences] low mean high
    say [format "%-22s %6d %8s %8s %8s" $direction [dict size $pairs] [ps $low] [ps $mean] [ps $high]]
    if {[llength $region]} {
      lassign [stats $region] low mean high
      say [format "%-22s %6d %8s %8s %8s" "  region registers" [llength $region] [ps $low] [ps $mean] [ps $high]]
    }
    set sign [expr {$launch eq "clk_smp" ? 1 : -1}]
    foreach difference $differences {
      dict lappend lags $divided [expr {$sign * $difference}]
    }

    # worst pairs by size of the difference
    set ranked {}
    dict for {key difference} $pairs {
      lappend ranked [list [expr {abs($difference)}] $difference {*}$key]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 4] {
      lassign $entry size difference start stop
      lappend worst_lines [format "%-22s %8s  %s -> %s" $direction [ps $difference] $start $stop]
    }
  }
}
close $pair_out
say
say "worst pairs, all in $pair_file"
foreach line $worst_lines {
  say $line
}

# limits of the specification
set insertion_limits {clk_smp 350 clk_div2 420 clk_div4 420 m_axis_aclk 420}
if {$mode eq "shift"} {
  say "note: the insertion limits hold in func only"
} else {
  dict for {clock limit} $insertion_limits {
    if {[dict exists $insertions $clock]} {
      set figure [ps [dict get $insertions $clock]]
      judge [expr {$figure <= $limit}] "insertion $clock $figure ps, limit $limit"
    }
  }
}
dict for {clock skew} $skews {
  set figure [ps $skew]
  judge [expr {$figure <= 80}] "skew $clock $figure ps over [llength [dict get $sinks $clock]] sinks, limit 80"
}
foreach divided {clk_div2 clk_div4} {
  if {![dict exists $lags $divided]} {
    judge 0 "crossing $divided: no pairs measured"
    continue
  }
  lassign [stats [dict get $lags $divided]] low mean high
  set widest [ps [expr {max(abs($low), abs($high))}]]
  judge [expr {$widest <= 80}] "crossing skew clk_smp and $divided $widest ps at the crossing flops, limit 80"
  set text "$divided leaves [ps $low] to [ps $high] ps after clk_smp at the crossing flops, plan 0 to 60"
  if {$mode eq "func"} {
    judge [expr {[ps $low] >= 0 && [ps $high] <= 60}] $text
  } else {
    say "note: $text in func only"
  }
}
finish
