set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/platform.tcl
source $flow_dir/handoff_util.tcl
suppress_message STA 1212
set_thread_count [expr {[info exists ::env(HANDOFF_THREADS)] ? $::env(HANDOFF_THREADS) : 4}]

set design $::env(DESIGN)
set view $::env(HANDOFF_VIEW)
set out_dir $::env(HANDOFF_DIR)
file mkdir $out_dir

read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "no block in $::env(HANDOFF_DB)"
}

proc microns {value} {
  format %.3f [ord::dbu_to_microns $value]
}

# lines of a text file
proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return $lines
}

proc write_lines {path lines} {
  set handle [open $path.new w]
  puts $handle [join $lines \n]
  close $handle
  file rename -force $path.new $path
}

switch $view {
  lef {
    # The notch is the bounding box less the die polygon, and the L has
    # exactly one reflex corner.
    set die [$block getDieArea]
    set corners [list [list [$die xMin] [$die yMin]] [list [$die xMax] [$die yMin]] \
      [list [$die xMax] [$die yMax]] [list [$die xMin] [$die yMax]]]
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
    set missing {}
    foreach corner $corners {
      if {$corner ni $points} {
        lappend missing $corner
      }
    }
    if {[llength $reflex] != 1 || [llength $missing] != 1} {
      error "the die is not an L: [llength $points] vertices, [llength $reflex] reflex, [llength $missing] corners cut"
    }
    lassign [lindex $reflex 0] reflex_x reflex_y
    lassign [lindex $missing 0] corner_x corner_y
    set notch [list [microns [expr {min($reflex_x, $corner_x)}]] [microns [expr {min($reflex_y, $corner_y)}]] \
      [microns [expr {max($reflex_x, $corner_x)}]] [microns [expr {max($reflex_y, $corner_y)}]]]
    set box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]

    set abstract $out_dir/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $abstract

    # The abstract covers its whole box on every layer. Its pins, SIZE and
    # supply pins stay, and its obstructions are replaced below.
    set lines [read_lines $abstract]
    set obstruction [lsearch -exact $lines "  OBS"]
    set size [lsearch -inline -regexp $lines {^\s+SIZE }]
    if {$obstruction < 0 || ![regexp {SIZE (\S+) BY (\S+) ;} $size -> width height]
        || $width != [lindex $box 2] || $height != [lindex $box 3]} {
      error "$abstract has no OBS section or another SIZE than the die [lrange $box 2 3]"
    }
    set lines [lrange $lines 0 [expr {$obstruction - 1}]]

    set top_level [[[ord::get_db_tech] findLayer M8] getNumber]
    lappend lines \
      "  # ASAP7's technology LEF defines no OVERLAP layer, so the L outline is" \
      "  # given as its bounding box, and the notch ([join $notch { }]) is obstructed" \
      "  # on every layer. M8 and M9 carry only the VDD and VSS mesh over the" \
      "  # block, so they are left open between its stripes." \
      "  OBS"
    foreach layer [[ord::get_db_tech] getLayers] {
      if {[$layer getType] eq "OVERLAP"} {
        continue
      }
      set rect [expr {[$layer getNumber] < $top_level ? $box : $notch}]
      lappend lines "    LAYER [$layer getName] ;" "      RECT  [join $rect { }] ;"
    }
    lappend lines "  END" "END $design" "END LIBRARY"
    write_lines $out_dir/$design.lef $lines
    file delete $abstract
  }

  netlist {
    set physical_cells {}
    foreach library [[ord::get_db] getLibs] {
      foreach master [$library getMasters] {
        if {[regexp {^(DECAP|FILLER|TAPCELL)} [$master getName]]} {
          lappend physical_cells [$master getName]
        }
      }
    }
    write_verilog -remove_cells $physical_cells $out_dir/$design.v
    write_verilog -include_pwr_gnd $out_dir/$design.pg.v
  }

  spef {
    # One extraction serves every corner: ASAP7 has a single rule set.
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set corners $::env(HANDOFF_CORNERS)
    write_spef $out_dir/${design}_[lindex $corners 0].spef
    foreach corner [lrange $corners 1 end] {
      file copy -force $out_dir/${design}_[lindex $corners 0].spef $out_dir/${design}_$corner.spef
    }
  }

  liberty {
    set corner $::env(HANDOFF_CORNER)
    define_corners $corner
    foreach lib [handoff_libs $corner] {
      read_liberty -corner $corner $lib
    }
    read_spef $out_dir/${design}_$corner.spef

    # The divided clocks are left out, so clk_smp reaches their registers
    # through the root gates and every arc counts from a clk_smp edge. The
    # driving cells are left out too, because the model would count the
    # clock port's driver into every arc.
    set left_out {}
    proc model_filter {command words} {
      global left_out
      if {$command eq "set_driving_cell"} {
        return 1
      }
      if {$command eq "create_generated_clock"} {
        set master [lsearch -exact $words -master_clock]
        if {[regexp {_p_Pin$} [lindex $words end 0]]
            || ($master >= 0 && [lindex $words $master+1] in $left_out)} {
          lappend left_out [lindex $words [lsearch -exact $words -name]+1]
          return 1
        }
      }
      return [expr {"" in $words}]
    }
    set ::clock_tree_built 1
    read_sdc_recorded $::env(HANDOFF_SDC) model_filter
    set_propagated_clock [all_clocks]

    # write_timing_model writes nominal delays: it sets the derates aside,
    # and it writes one clock-to-output delay for each output and
    # transition, that of the latest path. The models are therefore moved
    # to the sign-off derates here, from the same paths timed with and
    # without them: each input's setup and hold constraint by the change of
    # its worst slack, less the change of the launching clock's latency
    # where that clock comes out of the block (the top takes it from the
    # model's arc); each clock-to-output delay to the derated latest path
    # (late model) or earliest path (early model). Port loads are the
    # block's own, as write_timing_model has them.
    set_load 0 [all_outputs]
    set derate_commands {}
    foreach record $sdc_records {
      if {[dict get $record command] eq "set_timing_derate"} {
        lappend derate_commands [dict get $record text]
      }
    }
    if {[llength $derate_commands] == 0} {
      error "$::env(HANDOFF_SDC) sets no derates, so the models cannot carry them"
    }
    # worst path of each input, transition and delay: slack and the
    # launching clock's latency, in ps
    proc input_paths {} {
      set paths {}
      foreach port [all_inputs] {
        if {[sta::is_clock_src [sta::get_port_pin $port]]} {
          continue
        }
        foreach transition {rise fall} {
          foreach delay {max min} {
            set ends [find_timing_paths -${transition}_from $port -path_delay $delay]
            if {[llength $ends] > 0 && ![[lindex $ends 0] is_unconstrained]} {
              set end [lindex $ends 0]
              dict set paths [get_full_name $port] $transition $delay \
                [list [expr {[$end slack] * 1e12}] [expr {[$end source_clk_latency] * 1e12}]]
            }
          }
        }
      }
      return $paths
    }
    # arrival of the latest and earliest path at each output, in ps
    proc output_arrivals {} {
      set arrivals {}
      foreach port [all_outputs] {
        foreach transition {rise fall} {
          foreach delay {max min} {
            set ends [find_timing_paths -${transition}_to $port -path_delay $delay -unconstrained]
            if {[llength $ends] > 0} {
              dict set arrivals [get_full_name $port] $transition $delay \
                [expr {[[lindex $ends 0] data_arrival_time] * 1e12}]
            }
          }
        }
      }
      return $arrivals
    }
    set derated_inputs [input_paths]
    unset_timing_derate
    set nominal_inputs [input_paths]
    foreach command $derate_commands {
      eval $command
    }

    # A forwarded clock on an output would become an arc from that output
    # to itself. Without it, the port is timed from clk_smp through its
    # flop, and the top defines the forwarded clock on the model's pin.
    set outputs {}
    foreach port [all_outputs] {
      lappend outputs [get_full_name $port]
    }
    foreach clock [all_clocks] {
      foreach source [get_property $clock sources] {
        if {[get_full_name $source] in $outputs} {
          puts "handoff: forwarded clock [get_name $clock] left out of the model"
          delete_generated_clock $clock
          break
        }
      }
    }

    set model $out_dir/${design}_$corner.lib
    set early $out_dir/${design}_${corner}_early.lib
    write_timing_model -library_name ${design}_$corner -cell_name $design $model.raw
    set header [list "/*" \
      " * Timing model of $design at the [string toupper $corner] corner, written by OpenSTA's" \
      " * write_timing_model from the routed database with its extracted parasitics" \
      " * and the functional constraints, one corner in the session." \
      " *" \
      " * Estimate: the SRAM macros have typical Liberty only, at every corner, so" \
      " * every figure that rests on them is an estimate." \
      " *" \
      " * The model carries the block's on-chip variation: its constraint and" \
      " * clock-to-output arcs were moved from the nominal delays that" \
      " * write_timing_model writes to those timed with the sign-off derates (5%," \
      " * 10% on the SRAMs). The clock pins' clock-tree-path arcs stay nominal. Do" \
      " * not derate the model's arcs at the top:" \
      " *   set_timing_derate -cell_delay -early 1.0 \[get_cells BLOCK_INSTANCE\]" \
      " *   set_timing_derate -cell_delay -late 1.0 \[get_cells BLOCK_INSTANCE\]" \
      " * Read ${design}_${corner}_early.lib beside it with read_liberty -min: its" \
      " * clock-to-output arcs are those of the earliest paths." \
      " *" \
      " * The port drivers were left out, so that the top counts its own once." \
      " *" \
      " * m_axis_aclk is an output timed from clk_smp. The top defines the" \
      " * forwarded clock on it:" \
      " *   create_generated_clock -name m_axis_aclk -source CLK_SMP_PIN -edges {1 5 9} M_AXIS_ACLK_PIN" \
      " *" \
      " * clk_div2 and clk_div4 are internal, so every arc counts from the rising" \
      " * edge of clk_smp that starts their cycle. The stream ports launch and" \
      " * capture on every fourth clk_smp edge, and m_axis_tready is captured" \
      " * under clk_div4's setup uncertainty, which the top must give:" \
      " *   set_multicycle_path -setup -start 4 -from \[get_clocks clk_smp\] -to \[get_clocks m_axis_aclk\]" \
      " *   set_multicycle_path -hold -start 3 -from \[get_clocks clk_smp\] -to \[get_clocks m_axis_aclk\]" \
      " *   set_multicycle_path -setup -end 4 -from \[get_clocks m_axis_aclk\] -to \[get_clocks clk_smp\]" \
      " *   set_multicycle_path -hold -end 3 -from \[get_clocks m_axis_aclk\] -to \[get_clocks clk_smp\]" \
      " *   set_clock_uncertainty -setup 100 -from \[get_clocks m_axis_aclk\] -to \[get_clocks clk_smp\]" \
      " */"]
    write_lines $model [concat $header [read_lines $model.raw]]
    file delete $model.raw

    set derated_outputs [output_arrivals]
    unset_timing_derate
    set nominal_outputs [output_arrivals]

    # moves of each table, in ps: late and early model by output and
    # transition, and each input's constraints by transition and check
    set output_moves {}
    dict for {name by_transition} $nominal_outputs {
      dict for {transition by_delay} $by_transition {
        if {![dict exists $derated_outputs $name $transition max] || ![dict exists $derated_outputs $name $transition min]
            || ![dict exists $by_delay max]} {
          error "models: no latest and earliest path to $name $transition"
        }
        set latest [dict get $by_delay max]
        dict set output_moves $name $transition late [expr {[dict get $derated_outputs $name $transition max] - $latest}]
        dict set output_moves $name $transition early [expr {[dict get $derated_outputs $name $transition min] - $latest}]
      }
    }
    set input_moves {}
    dict for {name by_transition} $nominal_inputs {
      dict for {transition by_delay} $by_transition {
        dict for {delay nominal} $by_delay {
          if {![dict exists $derated_inputs $name $transition $delay]} {
            error "models: $name $transition $delay timed without derates only"
          }
          lassign $nominal nominal_slack nominal_latency
          lassign [dict get $derated_inputs $name $transition $delay] derated_slack derated_latency
          set latency [expr {$derated_latency - $nominal_latency}]
          set check [expr {$delay eq "max" ? "setup_rising" : "hold_rising"}]
          dict set input_moves $name $transition $check [expr {$nominal_slack - $derated_slack
            + ($delay eq "max" ? -$latency : $latency)}]
        }
      }
    }

    # the late and early model from the nominal one, table by table
    proc move_model {lines kind output_moves input_moves} {
      set result {}
      set pin ""
      set arc ""
      set table ""
      set moved 0
      foreach line $lines {
        if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
          set arc ""
        } elseif {[regexp {^\s*timing\(\)} $line]} {
          set arc ""
          set table ""
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)\s*;} $line -> arc]} {
          if {[dict exists $output_moves $pin] && $arc ne "rising_edge"} {
            error "models: output $pin has a $arc arc, which is not moved"
          }
        } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
        } elseif {[regexp {^(\s*values\(")([^"]*)("\).*)$} $line -> before values after]
                  && (($arc eq "rising_edge" && $table in {cell_rise cell_fall})
                      || ($arc in {setup_rising hold_rising} && $table in {rise_constraint fall_constraint}))} {
          set transition [expr {$table in {cell_rise rise_constraint} ? "rise" : "fall"}]
          if {$arc eq "rising_edge"} {
            if {![dict exists $output_moves $pin $transition $kind]} {
              error "models: no move for output $pin $transition"
            }
            set move [dict get $output_moves $pin $transition $kind]
          } else {
            if {![dict exists $input_moves $pin $transition $arc]} {
              error "models: no move for input $pin $transition $arc"
            }
            set move [dict get $input_moves $pin $transition $arc]
          }
          set new_values {}
          foreach value [split $values ,] {
            lappend new_values [format %.5f [expr {[string trim $value] + $move}]]
          }
          set line "$before[join $new_values ,]$after"
          set table ""
          incr moved
        }
        if {$kind eq "early" && [regexp {^(\s*library\s*\(\s*"?)([^")]+)("?\s*\).*)$} $line -> before library after]} {
          set line "$before${library}_early$after"
        }
        lappend result $line
      }
      return [list $result $moved]
    }
    set nominal_lines [read_lines $model]
    foreach kind {late early} {
      lassign [move_model $nominal_lines $kind $output_moves $input_moves] lines moved
      set path [expr {$kind eq "late" ? $model : $early}]
      if {$kind eq "early"} {
        set lines [concat [list "/*" \
          " * Early timing model of $design at the [string toupper $corner] corner: the" \
          " * model ${design}_$corner.lib with each clock-to-output delay taken from" \
          " * the earliest path to the output, for hold and every other early path." \
          " * Read it with read_liberty -min beside that model read with -max." \
          " */"] $lines]
      }
      write_lines $path $lines
      puts "handoff: $kind model, $moved tables moved to the derates"
    }
    set largest {0 0}
    dict for {name by_transition} $output_moves {
      dict for {transition moves} $by_transition {
        set largest [list [expr {max([lindex $largest 0], [dict get $moves late])}] \
          [expr {min([lindex $largest 1], [dict get $moves early])}]]
      }
    }
    puts [format "handoff: %d outputs, clock-to-output moved up to %+.1f ps (late) and %+.1f ps (early)" \
      [dict size $output_moves] {*}$largest]
  }

  sdc {
    set mode $::env(HANDOFF_MODE)
    set corners $::env(HANDOFF_CORNERS)
    define_corners {*}$corners
    foreach corner $corners {
      foreach lib [handoff_libs $corner] {
        read_liberty -corner $corner $lib
      }
    }
    foreach corner $corners {
      read_spef -corner $corner $out_dir/${design}_$corner.spef
    }

    # every name in the constraints must be found
    proc empty_filter {command words} {
      if {"" in $words} {
        error "$command names an object that the design lacks"
      }
      return 0
    }
    set ::clock_tree_built 1
    read_sdc_recorded $::env(HANDOFF_SDC) empty_filter
    write_sdc_recorded $out_dir/${design}_$mode.sdc [list \
      "$design constraints in $mode mode, as the sign-off constraints were read on the routed" \
      "database with its extracted parasitics at [join $corners { and }]. Each command was recorded as" \
      "the timer took it, with its objects named and the variables of the source" \
      "resolved, and it keeps the comment that stands above it in the source, so" \
      "that every exception carries its written reason." \
      "" \
      "Port budgets count from the clock pin given by -reference_pin, the register" \
      "nearest its clock's mean arrival at every corner. Times in ps, loads in fF."]
    set handle [open $out_dir/${design}_$mode.sdc a]
    puts $handle "\n# the trees are built\nset_propagated_clock \[all_clocks\]"
    close $handle
  }

  default {
    error "unknown view $view"
  }
}
puts "handoff: $view written to $out_dir"
