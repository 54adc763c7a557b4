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

proc optional {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

set mode [setting MODE]
if {$mode ni {func shift handoff}} {
  puts "ERROR MODE is $mode, not func, shift or handoff"
  exit 1
}
set database [optional ODB]
set netlist [optional NETLIST]
if {($database eq "") == ($netlist eq "")} {
  puts "ERROR give exactly one of ODB and NETLIST"
  exit 1
}
set constraints [file normalize [setting CONSTRAINTS $root/constraints]]
set sample_limits {clk_smp 350 clk_div2 420 clk_div4 420 m_axis_aclk 420}
set crossing_limit 80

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

proc source_text {} {
  set path [expr {$::database ne "" ? $::database : $::netlist}]
  if {![file exists $path]} {
    return "$path (not found)"
  }
  return "$path, written [clock format [file mtime $path] -format {%Y-%m-%d %H:%M} -gmt 1] UTC"
}

# The hand-off report runs the check once for each mode and corner, each in
# a session of its own, because a generated clock's latency mixes corners
# when several are loaded. It judges the crossing skew alone.
if {$mode eq "handoff"} {
  set report_file [file normalize [setting REPORT $root/build/clock_check/crossing_skew.rpt]]
  file mkdir [file dirname $report_file]
  file delete $report_file
  set openroad [setting OPENROAD openroad]

  set runs {}
  foreach run_mode {func shift} {
    foreach run_corner {ss ff} {
      set child [file rootname $report_file]_${run_mode}_$run_corner.rpt
      set summary [file rootname $child]_crossings.txt
      set log [file rootname $child].log
      file delete $child $summary
      set ::env(MODE) $run_mode
      set ::env(CORNER) $run_corner
      set ::env(REPORT) $child
      puts "hand-off: $run_mode at $run_corner, log in $log"
      set status 0
      if {[catch {exec $openroad -exit -no_init [file normalize [info script]] >& $log}]} {
        set status [expr {[lindex $::errorCode 0] eq "CHILDSTATUS" ? [lindex $::errorCode 2] : "none"}]
      }
      lappend runs [list $run_mode $run_corner $child $summary $status]
    }
  }

  say "crossing skew between clk_smp and the divided clocks at their crossing flops"
  say "database [source_text]"
  say "limit $crossing_limit ps (Bootes-ACS specification, Targets)"
  say "crossing flops: both ends of every timed path between clk_smp leaves and the leaves of one divided clock"
  say "late arrival of each clock's rising edge from the clk_smp port, SDC derates applied, in ps"
  set arrival_lines {}
  set pair_lines {}
  set run_lines {}
  foreach run $runs {
    lassign $run run_mode run_corner child summary status
    set ending [expr {$status eq "none" ? "no exit status" : "exit $status"}]
    lappend run_lines [format "%-6s %-6s %-9s %s" $run_mode $run_corner $ending $child]
    set entries {}
    if {[file exists $summary]} {
      set in [open $summary]
      set entries [split [string trim [read $in]] \n]
      close $in
    }
    if {![llength $entries]} {
      judge 0 "$run_mode $run_corner: the crossings were not measured, see [file rootname $child].log"
      continue
    }
    set header [lindex $entries 0]
    if {[catch {dict get $header parasitics} parasitics]} {
      judge 0 "$run_mode $run_corner: the crossing summary $summary cannot be read"
      continue
    }
    lappend run_lines [format "%-23s parasitics %s" "" $parasitics]
    foreach divided {clk_div2 clk_div4} {
      set entry {}
      foreach line [lrange $entries 1 end] {
        if {![catch {dict get $line crossing} name] && $name eq $divided} {
          set entry $line
        }
      }
      if {![llength $entry] || [catch {
        foreach clock [list clk_smp $divided] {
          lassign [dict get $entry $clock] count low mean high
          lappend arrival_lines [format "%-6s %-6s %-9s %-9s %6d %8s %8s %8s" $run_mode $run_corner \
            $divided $clock $count $low $mean $high]
        }
        lassign [dict get $entry worst] lag launch capture
        set pairs [dict get $entry pairs]
        set complete [dict get $entry complete]
      }]} {
        judge 0 "$run_mode $run_corner: no crossing of clk_smp and $divided measured, see $child"
        continue
      }
      lappend pair_lines [format "%-6s %-6s %-9s %6d %8s  %s -> %s" $run_mode $run_corner $divided $pairs \
        $lag $launch $capture]
      if {!$complete} {
        judge 0 "$run_mode $run_corner: clk_smp and $divided not measured in full ([dict get $entry incomplete]), see $child"
        continue
      }
      set size [expr {abs($lag)}]
      judge [expr {$size <= $crossing_limit}] \
        "$run_mode $run_corner crossing skew clk_smp and $divided $size ps over $pairs pairs, limit $crossing_limit"
    }
  }
  say
  say [format "%-6s %-6s %-9s %-9s %6s %8s %8s %8s" mode corner crossing clock flops least mean greatest]
  foreach line $arrival_lines {
    say $line
  }
  say
  say "worst pair of each crossing, as the divided clock's arrival less the clk_smp arrival"
  say [format "%-6s %-6s %-9s %6s %8s  %s" mode corner crossing pairs worst "launch -> capture"]
  foreach line $pair_lines {
    say $line
  }
  say
  say "full checks of each mode and corner"
  foreach line $run_lines {
    say $line
  }
  finish
}

set corner [setting CORNER]
if {$corner ni {ss ff}} {
  puts "ERROR CORNER is $corner, not ss or ff"
  exit 1
}
set report_file [file normalize [setting REPORT $root/build/clock_check/${mode}_$corner.rpt]]
set pair_file [file rootname $report_file]_pairs.txt
set crossing_file [file rootname $report_file]_crossings.txt
file mkdir [file dirname $report_file]
file delete $report_file $pair_file $crossing_file

# Late arrival of each clock's rising edge at a pin. A pin that sees a clock
# only inverted keeps the arrival of its falling transition. Ideal clocks
# are flagged, and clock tags that cannot be read are returned apart.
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

# Root of the clock path that ends at a pin (a clock port or a root clock
# gate), the buffers and inverters passed on the way, and the net of
# largest fanout on it. Each net of the clock network is traced once.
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
  if {$database ne ""} {
    read_db $database
  } else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
      read_lef $lef
    }
    read_verilog $netlist
    link_design [setting DESIGN bootes_acs]
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    error "no block in [expr {$database ne "" ? $database : $netlist}]"
  }

  # The mode's constraints go through the flow's own timing setup, so that
  # wire RC, derates and dont_touch match the flow. The SDC takes its port
  # budgets from the mean register arrival once the tree is marked built.
  # A netlist has no tree, and its clocks stay ideal.
  set ::clock_tree_built [expr {$database ne ""}]
  set ::env(SDC) $constraints/$mode.sdc
  source $root/flow/timing.tcl
  if {$database ne ""} {
    set_propagated_clock [all_clocks]
  }

  # parasitics
  set spef [optional SPEF]
  if {$spef ne ""} {
    if {![file exists $spef]} {
      error "SPEF $spef not found"
    }
    read_spef $spef
    set parasitics "read from $spef"
  } elseif {$database eq ""} {
    set parasitics "none, ideal clocks on a netlist"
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

say "database [source_text]"
say "mode $mode, corner $corner, constraints $constraints/$mode.sdc"
say "parasitics $parasitics"
set measured [expr {$database ne ""}]
if {$measured} {
  say "late arrival of each clock's rising edge from its source port, SDC derates applied, in ps"
} else {
  say "a netlist has no clock tree: its arrivals, in ps, are cell delays on unbuffered nets and are not judged"
  judge 0 "tree: a netlist has no clock tree, so no insertion delay or skew is measured"
}

set expected [dict get {func {clk_smp clk_div2 clk_div4 m_axis_aclk pclk} shift {scan_clk pclk}} $mode]
set defined {}
foreach clock [all_clocks] {
  lappend defined [get_name $clock]
}
foreach clock $expected {
  if {$clock ni $defined} {
    judge 0 "clocks: $clock is not defined in $mode"
  } elseif {$measured && ![get_property [get_clocks $clock] is_propagated]} {
    judge 0 "clocks: $clock is not propagated"
  }
}

# divided branches from the root clock gates
set branch_roots {}
foreach {branch gate} {clk_div2 u_clkgen.u_div2_gate.u_cell clk_div4 u_clkgen.u_div4_gate.u_cell} {
  if {[get_cells -quiet $gate] eq ""} {
    judge 0 "branches: the root clock gate $gate is missing"
    continue
  }
  dict set branch_roots $gate $branch
  if {$mode eq "func" && $branch in $defined} {
    set sources [lmap pin [get_property [get_clocks $branch] sources] { get_full_name $pin }]
    if {$sources ne [list $gate/GCLK]} {
      judge 0 "branches: $branch is defined at $sources, not at the root gate $gate/GCLK"
    }
  }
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
foreach inst [$block getInsts] {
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
  judge 0 "sinks: the design holds no SRAM macro"
}
proc cell_of {pin} {
  if {[catch {get_full_name [get_cells -of_objects $pin]} name]} {
    return ""
  }
  return $name
}

# arrivals at every sink
set sinks {}
set arrival_at {}
set unclocked {}
set ideal {}
set unread {}
dict for {name kind} $kinds {
  set pin [get_pins $name]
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
    dict lappend sinks $clock [list $name $kind $time $source $levels $widest $widest_net]
  }
}

# registers that no clock reaches under the constraints as read
set lost_cells {}
foreach name $unclocked {
  dict set lost_cells [cell_of [get_pins $name]] 1
}
say "registers with no clock: [dict size $lost_cells] ([llength $unclocked] of [dict size $kinds] clock pins)"
judge [expr {![llength $unclocked]}] "sinks: [dict size $lost_cells] registers ([llength $unclocked] clock pins)\
  see no clock under the $mode constraints as read, limit 0[expr {[llength $unclocked] ? ", first [lindex $unclocked 0]" : ""}]"
set incomplete {}
if {[llength $unclocked]} {
  lappend incomplete "[llength $unclocked] clock pins unclocked"
}

# a clock net left out of the SPEF would be timed without its wire
if {[optional SPEF] ne ""} {
  utl::teeStringBegin
  report_parasitic_annotation -report_unannotated
  set log [utl::teeStringEnd]
  if {![regexp {Found \d+ unannotated drivers} $log]} {
    judge 0 "parasitics: the annotation report cannot be read"
    lappend incomplete "annotation unread"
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
  if {[llength $bare]} {
    lappend incomplete "[llength $bare] clock nets without parasitics"
  }
}

if {[llength $ideal] && $measured} {
  judge 0 "sinks: [llength $ideal] clock pins see an ideal clock, first [lindex $ideal 0]"
  lappend incomplete "ideal clocks"
}
if {[llength $unread]} {
  judge 0 "sinks: [llength $unread] clock pins carry clock tags that cannot be read, first [lindex $unread 0]"
  lappend incomplete "unread clock tags"
}
if {!$measured} {
  lappend incomplete "ideal clocks on a netlist"
}

# the branches that each clock's leaves must come through
set branches [dict get {
  func {clk_smp clk_smp clk_div2 clk_div2 clk_div4 clk_div4 pclk pclk}
  shift {scan_clk {clk_smp clk_div2 clk_div4} pclk pclk}
} $mode]

say
say [format "%-18s %6s %6s %6s %6s %8s %8s %8s %8s %7s %7s" clock sinks flops latches macros \
  min mean max skew levels fanout]
set skews {}
set sample_times {}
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
  set by_branch {}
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
      lappend macro_lines [format "%-48s %-10s %-9s %8s" $name $clock $source [ps $time]]
    } else {
      lappend register_times $time
    }
    dict lappend by_branch $source $time
  }
  lassign [stats $times] low mean high
  dict set skews $clock [list [expr {$high - $low}] [llength $times]]
  say [format "%-18s %6d %6d %6d %6d %8s %8s %8s %8s %3d-%-3d %7d" $clock [llength $times] \
    [dict get $counts flop] [dict get $counts latch] [dict get $counts macro] \
    [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]] \
    [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $widest]
  if {[dict get $counts macro] && [llength $register_times]} {
    lassign [stats $register_times] low mean high
    say [format "%-18s %6d %27s %8s %8s %8s %8s" "  no SRAM" [llength $register_times] "" \
      [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
  }
  if {[llength $strays]} {
    judge 0 "branches: [llength $strays] $clock sinks come through another branch, first [lindex $strays 0]"
  }

  # In shift the sample branches share scan_clk, and each is listed apart.
  if {$clock eq "scan_clk"} {
    foreach branch {clk_smp clk_div2 clk_div4} {
      if {![dict exists $by_branch $branch]} {
        judge 0 "branches: no scan_clk sink comes through the $branch branch"
        continue
      }
      set branch_times [dict get $by_branch $branch]
      lassign [stats $branch_times] low mean high
      say [format "%-18s %6d %27s %8s %8s %8s %8s" "  $branch branch" [llength $branch_times] "" \
        [ps $low] [ps $mean] [ps $high] [ps [expr {$high - $low}]]]
      dict set sample_times $branch $branch_times
    }
  } elseif {$clock ne "pclk"} {
    dict set sample_times $clock $times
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

# insertion of each sample clock
set insertions {}
dict for {branch times} $sample_times {
  dict set insertions $branch [tcl::mathfunc::max {*}$times]
}

# The forwarded clock is defined in func alone. In shift its port is a scan
# flop's output.
if {$mode eq "func"} {
  set found [arrivals [sta::get_port_pin [get_ports -quiet m_axis_aclk]]]
  if {[dict exists $found clocks m_axis_aclk]} {
    set aclk_time [dict get $found clocks m_axis_aclk]
    dict set insertions m_axis_aclk $aclk_time
    say
    say [format "%-48s %-10s %-9s %8s" "port m_axis_aclk" m_axis_aclk "" [ps $aclk_time]]
  } else {
    judge 0 "sinks: m_axis_aclk has no arrival at its port"
  }
}

# every sample leaf against the clk_smp mean
say
if {[dict exists $sample_times clk_smp]} {
  lassign [stats [dict get $sample_times clk_smp]] low smp_mean high
  say "sample leaves against the clk_smp mean of [ps $smp_mean] ps (the clock plan aims at 40 ps either way)"
  say [format "%-16s %6s %8s %8s" branch sinks earliest latest]
  foreach branch {clk_smp clk_div2 clk_div4} {
    if {[dict exists $sample_times $branch]} {
      set times [dict get $sample_times $branch]
      say [format "%-16s %6d %8s %8s" $branch [llength $times] \
        [ps [expr {[tcl::mathfunc::min {*}$times] - $smp_mean}]] [ps [expr {[tcl::mathfunc::max {*}$times] - $smp_mean}]]]
    }
  }
}

# A start that is a register output stands for the clock pin of that
# register with an arc to it, which tells a macro's clocks apart.
set clock_pins {}
dict for {name kind} $kinds {
  dict lappend clock_pins [cell_of [get_pins $name]] $name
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
set pair_out [open $pair_file w]
say
if {$mode eq "shift"} {
  say "scan_clk leaves are paired by branch: the clk_smp port and the clk_div2 and clk_div4 root gates"
}
say [format "%-22s %6s %8s %8s %8s   %s" "crossing" pairs min mean max "capture - launch"]
set worst_lines {}
set crossings {}

# Each endpoint that a launch leaf reaches by a timed path is paired with
# every launch register in its fan-in, over the arcs the constraints leave
# enabled. Paths counted for each endpoint would stop at a cap.
foreach divided {clk_div2 clk_div4} {
  set lags {}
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
        if {[string first / $start] < 0} {
          continue
        }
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

    # each pair as the divided leaf's lead over or lag behind the clk_smp leaf
    dict for {key difference} $pairs {
      lassign $key start stop
      set sign [expr {$launch eq "clk_smp" ? 1 : -1}]
      lappend lags [list [expr {$sign * $difference}] $difference $direction $start $stop]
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
  if {[llength $lags]} {
    dict set crossings $divided $lags
  }
}
close $pair_out
say
say "worst pairs, all in $pair_file"
foreach line $worst_lines {
  say $line
}

# each clock at the crossing flops, for the hand-off report
set summary [list [list mode $mode corner $corner parasitics $parasitics]]
say
say "crossing flops, at either end of a timed path between clk_smp and a divided clock"
say [format "%-9s %-9s %6s %8s %8s %8s" crossing clock flops least mean greatest]
dict for {divided lags} $crossings {
  set entry [list crossing $divided pairs [llength $lags]]
  foreach clock [list clk_smp $divided] {
    set flops {}
    foreach lag $lags {
      lassign $lag value difference direction start stop
      foreach pin [list $start $stop] {
        if {[lindex [dict get $arrival_at $pin] 2] eq $clock} {
          dict set flops $pin [lindex [dict get $arrival_at $pin] 1]
        }
      }
    }
    lassign [stats [dict values $flops]] low mean high
    say [format "%-9s %-9s %6d %8s %8s %8s" $divided $clock [dict size $flops] [ps $low] [ps $mean] [ps $high]]
    lappend entry $clock [list [dict size $flops] [ps $low] [ps $mean] [ps $high]]
  }
  set worst [lindex [lsort -real -decreasing -index 0 [lmap lag $lags { list [expr {abs([lindex $lag 0])}] {*}$lag }]] 0]
  lassign $worst size value difference direction start stop
  lappend entry worst [list [ps $value] $start $stop]
  lappend entry complete [expr {![llength $incomplete]}] incomplete [join $incomplete ", "]
  lappend summary $entry
}
set out [open $crossing_file w]
puts $out [join $summary \n]
close $out

# limits of the specification
if {$measured} {
  set names [dict get {func {clk_smp clk_div2 clk_div4 m_axis_aclk} shift {clk_smp clk_div2 clk_div4}} $mode]
  foreach branch $names {
    set name [expr {$mode eq "shift" ? "$branch branch of scan_clk" : $branch}]
    if {![dict exists $insertions $branch]} {
      judge 0 "insertion $name not measured"
      continue
    }
    set figure [ps [dict get $insertions $branch]]
    set limit [dict get $sample_limits $branch]
    judge [expr {$figure <= $limit}] "insertion $name $figure ps, limit $limit"
  }
  dict for {clock entry} $skews {
    lassign $entry skew count
    set figure [ps $skew]
    judge [expr {$figure <= 80}] "skew $clock $figure ps over $count sinks, limit 80"
  }
}
foreach divided {clk_div2 clk_div4} {
  if {![dict exists $crossings $divided]} {
    judge 0 "crossing $divided: no timed path between clk_smp and $divided leaves"
    continue
  }
  if {!$measured} {
    continue
  }
  set values [lmap lag [dict get $crossings $divided] { lindex $lag 0 }]
  lassign [stats $values] low mean high
  set widest [ps [expr {max(abs($low), abs($high))}]]
  judge [expr {$widest <= $crossing_limit}] \
    "crossing skew clk_smp and $divided $widest ps at the crossing flops, limit $crossing_limit"
}
finish
