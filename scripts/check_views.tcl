set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/platform.tcl
source $root/flow/handoff_util.tcl

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq ""} {
    puts "FAIL setting $name is not given"
    exit 1
  }
  return $default
}

set design [setting DESIGN bootes_acs]
set role [setting CHECK_ROLE main]

# named paths at the ports: label, direction from or to, port
set port_paths {
  {sample_input from smp_data[0]}
  {stream_output to m_axis_tdata[0]}
  {stream_ready from m_axis_tready}
  {apb_input from psel}
  {apb_output to prdata[0]}
}

# worst slack in ps of each named path, setup and hold
proc port_slacks {out_file} {
  global port_paths
  set out [open $out_file w]
  foreach path $port_paths {
    lassign $path label side port
    foreach delay {max min} {
      set ends [find_timing_paths -$side [get_ports $port] -path_delay $delay -group_path_count 1]
      if {[llength $ends] == 0 || [[lindex $ends 0] is_unconstrained]} {
        puts $out "$label $delay none"
      } else {
        puts $out [format "%s %s %.3f" $label $delay [expr {[[lindex $ends 0] slack] * 1e12}]]
      }
    }
  }
  close $out
}

proc load_corner {corner} {
  catch {suppress_msg 1212}
  define_corners $corner
  foreach lib [handoff_libs $corner] {
    read_liberty -corner $corner $lib
  }
}

# Flat timing of the routed netlist at one corner. Besides its slacks it
# writes the constraints that the model takes at the top: the internal
# clocks and what names them are left out, and each port budget that counts
# from a register's clock pin gets that pin's arrival added.
if {$role eq "flat"} {
  if {[catch {
    load_corner $::env(CORNER)
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
    set ::clock_tree_built 1
    read_sdc_recorded $::env(SDC)
    set_propagated_clock [all_clocks]
    port_slacks $::env(OUT)

    set internal {}
    set lines {}
    foreach record $sdc_records {
      set command [dict get $record command]
      set words [dict get $record words]
      set text [dict get $record text]
      set reference [lsearch -exact $words -reference_pin]
      set names_internal 0
      set objects [expr {$reference < 0 ? $words : [lreplace $words $reference $reference+1]}]
      foreach word $objects {
        if {[regexp {_p_(Pin|Instance|Net)$} [lindex $word 0]]} {
          set names_internal 1
        }
      }
      foreach clock $internal {
        if {[regexp "(get_clocks|-master_clock|-clock) \\{?$clock\[\\s\\}\\\]\]" "$text "]} {
          set names_internal 1
        }
      }
      if {$names_internal} {
        if {$command eq "create_generated_clock"} {
          lappend internal [lindex $words [lsearch -exact $words -name]+1]
        }
        continue
      }
      if {$reference >= 0} {
        set pin [lindex $words $reference+1]
        set words [lreplace $words $reference $reference+1]
        set value_index -1
        for {set index 0} {$index < [llength $words]} {incr index} {
          set word [lindex $words $index]
          if {$word eq "-clock"} {
            incr index
          } elseif {![string match -* $word]} {
            set value_index $index
            break
          }
        }
        if {$value_index < 0} {
          error "no delay value in: $text"
        }
        set value [lindex $words $value_index]
        set sign [expr {$command eq "set_input_delay" ? 1 : -1}]
        foreach delay {max min} {
          if {"-[expr {$delay eq "max" ? "min" : "max"}]" in $words} {
            continue
          }
          set arrival [get_property $pin arrival_${delay}_rise]
          set new_words [lreplace $words $value_index $value_index [expr {$value + $sign * $arrival}]]
          if {"-$delay" ni $new_words} {
            set new_words [linsert $new_words 0 -$delay]
          }
          set new_text [list $command]
          foreach word $new_words {
            lappend new_text [sdc_word $word]
          }
          lappend lines [join $new_text]
        }
        continue
      }
      lappend lines $text
    }
    set out [open $::env(OUT).sdc w]
    puts $out [join $lines \n]
    close $out
  } message]} {
    puts "FAIL flat timing at $::env(CORNER): $message"
    exit 1
  }
  exit 0
}

# the integration constraints, read alone on the routed netlist
if {$role eq "sdc"} {
  if {[catch {
    load_corner $::env(CORNER)
    read_verilog $::env(NETLIST)
    link_design $design
    read_spef $::env(SPEF)
    sta::redirect_string_begin
    set failed [catch {read_sdc $::env(SDC)} message]
    set log [sta::redirect_string_end]
    puts $log
    if {$failed} {
      error $message
    }
    set misses [regexp -all -line -inline {^.*(not found|no valid objects|Error).*$} $log]
    if {[llength $misses] > 0} {
      error "[llength $misses] unread names or errors: [lindex $misses 0]"
    }
    port_slacks $::env(OUT)
  } message]} {
    puts "FAIL integration constraints: $message"
    exit 1
  }
  exit 0
}

# the block's model in a wrapper, with the constraints from the flat run
if {$role eq "model"} {
  if {[catch {
    load_corner $::env(CORNER)
    read_liberty -corner $::env(CORNER) -max $::env(MODEL)
    read_liberty -corner $::env(CORNER) -min $::env(EARLY_MODEL)
    read_verilog $::env(WRAPPER)
    link_design ${design}_top
    sta::redirect_string_begin
    set failed [catch {source $::env(OUT).top.sdc} message]
    set log [sta::redirect_string_end]
    puts $log
    if {$failed} {
      error $message
    }
    set out [open $::env(OUT).misses w]
    foreach {line reason} [regexp -all -line -inline {^.*(not found|no valid objects).*$} $log] {
      puts $out $line
    }
    close $out
    set_propagated_clock [all_clocks]
    port_slacks $::env(OUT)
  } message]} {
    puts "FAIL model timing at $::env(CORNER): $message"
    exit 1
  }
  exit 0
}

# main session: one line per item, and a failure for anything unread
set views [file normalize [setting VIEWS]]
set database [file normalize [setting ODB]]
set constraints [file normalize [setting SDC]]
set corners [setting CORNERS "ss tt ff"]
set sta_binary [setting STA sta]
set work [file normalize [setting CHECK_WORK $views/check]]

# The models carry the sign-off derates in their constraint and
# clock-to-output arcs, and the top does not derate their arcs, as their
# comments say. What stays apart: flat timing removes the common clock
# path's pessimism between the block's launch and the forwarded clock, the
# model moves each table by one worst path, and the top's driver into a
# clock pin sees the pin's lumped load.
set tolerance_ps [setting TOLERANCE_PS 25]
set sdc_tolerance_ps [setting SDC_TOLERANCE_PS 5]
set check_items [setting CHECK_ITEMS "views timing"]
file mkdir $work

set failures 0
proc item {pass text} {
  if {!$pass} {
    incr ::failures
  }
  puts "[expr {$pass ? "PASS" : "FAIL"}] $text"
}
proc note {text} {
  puts "NOTE $text"
}
proc finish {} {
  puts "views check: $::failures failures"
  exit [expr {$::failures > 0}]
}
proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# every view present
set files [list $design.gds $design.lef $design.v $design.pg.v ${design}_func.sdc ${design}_shift.sdc]
foreach corner $corners {
  lappend files ${design}_$corner.lib ${design}_${corner}_early.lib ${design}_$corner.spef
}
set missing {}
foreach file $files {
  if {![file exists $views/$file] || [file size $views/$file] == 0} {
    lappend missing $file
  }
}
item [expr {[llength $missing] == 0}] "views: [expr {[llength $files] - [llength $missing]}] of [llength $files] present[expr {[llength $missing] ? ", missing [join $missing {, }]" : ""}]"
if {[llength $missing] > 0} {
  finish
}

# netlist ports, bit by bit, from the module header
set netlist_ports {}
set declarations {}
if {[catch {
  set handle [open $views/$design.v]
  set header ""
  while {[gets $handle line] >= 0 && ![regexp "^module $design \\(" $line]} {}
  append header $line
  while {![string match *)\;* $header] && [gets $handle line] >= 0} {
    append header $line
  }
  if {![regexp "^module $design \\((\[^)\]*)\\);" $header -> names]} {
    close $handle
    error "no module $design header"
  }
  set names [regsub -all {[\s\\]} $names ""]
  while {[gets $handle line] >= 0 && ![regexp {^\s*(wire|[A-Za-z_]+_ASAP7|endmodule)} $line]} {
    if {[string trim $line] eq ""} {
      continue
    }
    if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction msb lsb name]} {
      close $handle
      error "unread port declaration: [string trim $line]"
    }
    lappend declarations [list $direction $msb $lsb $name]
    if {$msb eq ""} {
      dict set netlist_ports $name $direction
    } else {
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        dict set netlist_ports "$name\[$bit\]" $direction
      }
    }
  }
  close $handle
  if {[llength $declarations] != [llength [split $names ,]]} {
    error "[llength [split $names ,]] ports in the header, [llength $declarations] declared"
  }
} message]} {
  item 0 "netlist: $message"
  finish
}
item [expr {[dict size $netlist_ports] > 0}] "netlist: [dict size $netlist_ports] port bits in [llength $declarations] ports"

# die outline of the database
read_db $database
set block [ord::get_db_block]
set die [$block getDieArea]
set points {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend points [list [$point getX] [$point getY]]
}
set points [lsort -unique $points]
set reflex {}
foreach point $points {
  lassign $point x y
  if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
    lappend reflex $point
  }
}
set cut {}
foreach corner [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
    [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]] {
  if {$corner ni $points} {
    lappend cut $corner
  }
}
if {[llength $reflex] != 1 || [llength $cut] != 1} {
  item 0 "database: the die is not an L ([llength $points] vertices)"
  finish
}
lassign [lindex $reflex 0] reflex_x reflex_y
lassign [lindex $cut 0] cut_x cut_y
set notch [list [expr {min($reflex_x, $cut_x)}] [expr {min($reflex_y, $cut_y)}] \
  [expr {max($reflex_x, $cut_x)}] [expr {max($reflex_y, $cut_y)}]]
set box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
proc um {values} {
  set text {}
  foreach value $values {
    lappend text [format %.3f [ord::dbu_to_microns $value]]
  }
  return [join $text " "]
}

# netlist ports against the database's
set faults {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![dict exists $netlist_ports $name]} {
    lappend faults "$name not in the netlist"
  } elseif {[string tolower [$bterm getIoType]] ne [dict get $netlist_ports $name]} {
    lappend faults "$name [string tolower [$bterm getIoType]] in the database"
  }
}
item [expr {[llength $faults] == 0 && [llength [$block getBTerms]] - 2 == [dict size $netlist_ports]}] \
  "netlist ports against the database: [expr {[llength $faults] ? [join [lrange $faults 0 5] {, }] : "same names and directions"}]"

# LEF read by OpenROAD's own reader
set master ""
if {[catch {read_lef $views/$design.lef} message]} {
  item 0 "lef: not read: $message"
} else {
  foreach library [[ord::get_db] getLibs] {
    set found [$library findMaster $design]
    if {$found ne "NULL"} {
      set master $found
    }
  }
  item [expr {$master ne ""}] "lef: macro $design read"
}

if {$master ne ""} {
  # ports and directions
  set faults {}
  set lef_pins {}
  foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
  }
  dict for {name direction} $netlist_ports {
    if {![dict exists $lef_pins $name]} {
      lappend faults "$name missing"
    } elseif {[string tolower [[dict get $lef_pins $name] getIoType]] ne $direction} {
      lappend faults "$name [string tolower [[dict get $lef_pins $name] getIoType]], netlist $direction"
    }
  }
  item [expr {[llength $faults] == 0}] "lef ports: [expr {[llength $faults] ? [join [lrange $faults 0 7] {, }] : "every netlist port, same direction"}]"

  # pins as placed in the database
  set faults {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![dict exists $lef_pins $name]} {
      continue
    }
    set placed {}
    foreach bpin [$bterm getBPins] {
      foreach shape [$bpin getBoxes] {
        lappend placed [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    set drawn {}
    foreach mpin [[dict get $lef_pins $name] getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend drawn [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
    if {[lsort $placed] ne [lsort $drawn]} {
      lappend faults $name
    }
  }
  item [expr {[llength $faults] == 0}] "lef pins: [expr {[llength $faults] ? "shapes differ from the database for [join [lrange $faults 0 7] {, }]" : "layers and shapes as placed"}]"

  # supply pins on the mesh
  set faults {}
  foreach {name use} {VDD POWER VSS GROUND} {
    if {![dict exists $lef_pins $name]} {
      lappend faults "$name missing"
      continue
    }
    set mterm [dict get $lef_pins $name]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        lappend layers [[$shape getTechLayer] getName]
      }
    }
    if {[$mterm getSigType] ne $use || [lsort -unique $layers] ne {M8 M9}} {
      lappend faults "$name [$mterm getSigType] on [lsort -unique $layers]"
    }
  }
  item [expr {[llength $faults] == 0}] "lef supply: [expr {[llength $faults] ? [join $faults {, }] : "VDD and VSS on M8 and M9"}]"

  # outline
  set size [list 0 0 [$master getWidth] [$master getHeight]]
  item [expr {$size eq $box}] "lef outline: SIZE [um [lrange $size 2 3]], die [um [lrange $box 2 3]]"
  set covered {}
  set exact {}
  foreach shape [$master getObstructions] {
    set layer [[$shape getTechLayer] getName]
    set rect [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape xMin] <= [lindex $notch 0] && [$shape yMin] <= [lindex $notch 1]
        && [$shape xMax] >= [lindex $notch 2] && [$shape yMax] >= [lindex $notch 3]} {
      lappend covered $layer
    }
    if {$rect eq $notch} {
      lappend exact $layer
    }
    if {$rect eq $box} {
      lappend whole $layer
    }
  }
  set open {}
  foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getName] ni $covered} {
      lappend open [$layer getName]
    }
  }
  item [expr {[llength $open] == 0 && [llength $exact] > 0}] \
    "lef notch: die notch [um $notch], [expr {[llength $open] ? "not obstructed on [join $open {, }]" : "obstructed on every layer"}], [llength $exact] layers with exactly the notch"
  set open {}
  foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    if {![info exists whole] || $layer ni $whole} {
      lappend open $layer
    }
  }
  item [expr {[llength $open] == 0}] "lef routing obstruction: [expr {[llength $open] ? "outline not covered on [join $open {, }]" : "M1 to M7 over the whole outline"}]"
}

# Liberty models, late and early: ports, directions and the estimate note
foreach view [concat {*}[lmap corner $corners {list $corner ${corner}_early}]] {
  set path $views/${design}_$view.lib
  if {![regexp {Estimate: the SRAM macros have typical Liberty only} [read_text $path]]} {
    item 0 "liberty $view: no note that the SRAM figures are estimates"
  }
  if {[catch {read_liberty $path} message]} {
    item 0 "liberty $view: not read: $message"
    continue
  }
  set cell [get_lib_cells -quiet ${design}_$view/$design]
  if {[llength $cell] != 1} {
    item 0 "liberty $view: no cell $design"
    continue
  }
  set model_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        set member [$members next]
        dict set model_ports [get_name $member] [get_property $member direction]
      }
      $members finish
    } else {
      dict set model_ports [get_name $port] [get_property $port direction]
    }
  }
  $iterator finish
  set faults {}
  dict for {name direction} $netlist_ports {
    if {![dict exists $model_ports $name]} {
      lappend faults "$name missing"
    } elseif {[dict get $model_ports $name] ne $direction} {
      lappend faults "$name [dict get $model_ports $name], netlist $direction"
    }
  }
  item [expr {[llength $faults] == 0}] "liberty $view ports: [expr {[llength $faults] ? [join [lrange $faults 0 7] {, }] : "every netlist port, same direction"}]"
}

# ASAP7 has one extraction rule set, so the corners' SPEF must be the same
set reference [lindex $corners 0]
set differ {}
foreach corner [lrange $corners 1 end] {
  if {[catch {exec cmp -s $views/${design}_$reference.spef $views/${design}_$corner.spef}]} {
    lappend differ $corner
  }
}
item [expr {[llength $differ] == 0}] "spef: [join $corners {, }] [expr {[llength $differ] ? "differ ([join $differ {, }])" : "from one extraction with ASAP7's single rule set, so they do not differ"}]"

if {"timing" ni $check_items} {
  note "timing comparison not run, CHECK_ITEMS is $check_items"
  finish
}

# wrapper that holds the block as one instance of its model
set handle [open $work/${design}_top.v w]
set names {}
foreach declaration $declarations {
  lappend names [lindex $declaration 3]
}
puts $handle "module ${design}_top ([join $names {, }]);"
foreach declaration $declarations {
  lassign $declaration direction msb lsb name
  puts $handle "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
}
set connections {}
foreach name $names {
  lappend connections ".$name\($name\)"
}
puts $handle "  $design u_block ([join $connections {, }]);"
puts $handle "endmodule"
close $handle

# Flat timing at every corner, then each model with the same constraints.
# A session holds one corner, and at most four run at once.
proc run_sessions {jobs} {
  global work views design constraints sta_binary
  set script [file normalize [info script]]
  set channels {}
  foreach {role key corner} $jobs {
    set out $work/${role}_$key
    file delete $out
    set environment [list CHECK_ROLE=$role CORNER=$corner DESIGN=$design OUT=$out \
      NETLIST=$views/$design.v SPEF=$views/${design}_$corner.spef \
      SDC=[expr {$role eq "sdc" ? "$views/${design}_$key.sdc" : $constraints}] \
      MODEL=$views/${design}_$corner.lib EARLY_MODEL=$views/${design}_${corner}_early.lib WRAPPER=$work/${design}_top.v]
    set command "env $environment $sta_binary -no_init -no_splash -threads 1 -exit $script > $out.log 2>&1; echo \$?"
    lappend channels ${role}_$key [open [list | sh -c $command] r]
  }
  set failed {}
  foreach {name channel} $channels {
    set status [string trim [read $channel]]
    if {[catch {close $channel}] || $status ne "0"} {
      lappend failed $name
    }
  }
  return $failed
}

proc read_slacks {path} {
  set slacks {}
  if {[file exists $path]} {
    foreach line [split [string trim [read_text $path]] \n] {
      lassign $line label delay value
      dict set slacks $label $delay $value
    }
  }
  return $slacks
}

set start [clock seconds]
set jobs {}
foreach corner $corners {
  lappend jobs flat $corner $corner
}
lappend jobs sdc func [lindex $corners 0]
set failed [run_sessions $jobs]
foreach name $failed {
  item 0 "[string map {_ { }} $name]: session failed, log $work/$name.log"
}

# the stream launches and captures on every fourth clk_smp edge, as the
# models' own comments tell the top
foreach corner $corners {
  if {"flat_$corner" in $failed} {
    continue
  }
  set lines [split [read_text $work/flat_$corner.sdc] \n]
  foreach line [split [read_text $views/${design}_$corner.lib] \n] {
    if {[regexp {^\s*\*\s+(set_(multicycle_path|clock_uncertainty|timing_derate) .*)$} $line -> command]} {
      lappend lines [string map {BLOCK_INSTANCE u_block} $command]
    }
  }
  set handle [open $work/model_$corner.top.sdc w]
  puts $handle [join $lines \n]
  close $handle
}
set jobs {}
foreach corner $corners {
  if {"flat_$corner" ni $failed} {
    lappend jobs model $corner $corner
  }
}
lappend jobs sdc shift [lindex $corners 0]
set model_failed [run_sessions $jobs]
foreach name $model_failed {
  item 0 "[string map {_ { }} $name]: session failed, log $work/$name.log"
}
foreach corner $corners {
  if {"model_$corner" ni $model_failed} {
    set misses [split [string trim [read_text $work/model_$corner.misses]] \n]
    item [expr {[llength $misses] == 0}] "model constraints $corner: [expr {[llength $misses] ? "[llength $misses] unread, [lindex $misses 0]" : "every name found at the top"}]"
  }
}
foreach mode {func shift} {
  if {"sdc_$mode" ni [concat $failed $model_failed]} {
    item 1 "integration constraints $mode: read alone on the routed netlist at [lindex $corners 0], every name found"
  }
}
note "timing sessions took [expr {[clock seconds] - $start}] s"
note "the models carry the sign-off derates and the top does not derate their arcs; each model slack is held to the flat sign-off slack within $tolerance_ps ps"

foreach corner $corners {
  if {"flat_$corner" in $failed || "model_$corner" in $model_failed} {
    continue
  }
  set flat [read_slacks $work/flat_$corner]
  set model [read_slacks $work/model_$corner]
  foreach path $port_paths {
    lassign $path label side port
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set text "timing $corner $label ($side $port) $check:"
      if {![dict exists $flat $label $delay] || ![dict exists $model $label $delay]} {
        item 0 "$text no result"
        continue
      }
      set flat_slack [dict get $flat $label $delay]
      set model_slack [dict get $model $label $delay]
      if {$flat_slack eq "none" || $model_slack eq "none"} {
        item 0 "$text flat $flat_slack, model $model_slack: unconstrained"
        continue
      }
      set difference [expr {$model_slack - $flat_slack}]
      item [expr {abs($difference) <= $tolerance_ps}] [format "%s flat %.1f ps, model %.1f ps, difference %+.1f ps (tolerance %s ps)" \
        $text $flat_slack $model_slack $difference $tolerance_ps]
    }
  }
}
# The integration constraints pick their reference registers at the slow
# and fast corners together, the flat run at one, so their budgets can
# start a few ps apart.
set corner [lindex $corners 0]
if {"flat_$corner" ni $failed && "sdc_func" ni $failed} {
  set flat [read_slacks $work/flat_$corner]
  set integration [read_slacks $work/sdc_func]
  foreach path $port_paths {
    lassign $path label side port
    foreach delay {max min} {
      set check [expr {$delay eq "max" ? "setup" : "hold"}]
      set text "integration constraints func $corner $label ($side $port) $check:"
      if {![dict exists $flat $label $delay] || ![dict exists $integration $label $delay]
          || "none" in [list [dict get $flat $label $delay] [dict get $integration $label $delay]]} {
        item 0 "$text no result"
        continue
      }
      set difference [expr {[dict get $integration $label $delay] - [dict get $flat $label $delay]}]
      item [expr {abs($difference) <= $sdc_tolerance_ps}] [format "%s sign-off constraints %.1f ps, integration constraints %.1f ps, difference %+.1f ps (tolerance %s ps)" \
        $text [dict get $flat $label $delay] [dict get $integration $label $delay] $difference $sdc_tolerance_ps]
    }
  }
}
note "the SRAMs have typical Liberty only, so slacks that rest on them are estimates"
finish
