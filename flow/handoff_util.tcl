# liberty of one corner, tt beside the flow's ss and ff
proc handoff_libs {corner} {
  global lib_dir vt_tags macro_libs
  if {$corner ne "tt"} {
    return [corner_libs $corner]
  }
  set libs {}
  foreach vt $vt_tags {
    set name [dict get {L LVT R RVT SL SLVT} $vt]
    lappend libs $lib_dir/asap7sc7p5t_AO_${name}_TT_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${name}_TT_nldm_220122.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_OA_${name}_TT_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${name}_TT_nldm_211120.lib.gz
    lappend libs $lib_dir/asap7sc7p5t_SEQ_${name}_TT_nldm_220123.lib
  }
  return [concat $libs $macro_libs]
}

# Constraints as read, command by command. Each recorded command keeps its
# source line, so that the comment above it can go out with it.

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency
  set_clock_transition set_clock_groups set_propagated_clock
  set_case_analysis set_disable_timing set_timing_derate
  set_driving_cell set_load set_input_transition
  set_input_delay set_output_delay
  set_max_delay set_min_delay set_false_path set_multicycle_path
  set_max_transition set_max_capacitance set_max_fanout
}
set sdc_exceptions {
  set_case_analysis set_disable_timing set_clock_groups
  set_max_delay set_min_delay set_false_path set_multicycle_path
}

# Sources an SDC with every command above recorded in sdc_records. A command
# for which the filter returns 1 is dropped before it reaches the timer.
proc read_sdc_recorded {sdc {filter {}}} {
  global sdc_commands sdc_records sdc_filter
  set sdc_records {}
  set sdc_filter $filter
  foreach command $sdc_commands {
    rename ::$command ::recorded_$command
    proc ::$command {args} "record_sdc_command $command \[info frame -1\] \$args"
  }
  set failed [catch {source $sdc} message options]
  foreach command $sdc_commands {
    rename ::$command {}
    rename ::recorded_$command ::$command
  }
  if {$failed} {
    return -options $options $message
  }

  # a constraint that is not recorded would be lost from the written file
  foreach file [lsort -unique [concat [list $sdc] [glob -nocomplain [file dirname $sdc]/*.sdc]]] {
    foreach text [source_lines $file] {
      if {[regexp {^\s*((set|create|group|remove|delete|reset)_\w+)} $text -> command]
          && $command ni $sdc_commands} {
        error "$file uses $command, which is not recorded"
      }
    }
  }
  puts "constraints: $sdc read, [llength $sdc_records] commands recorded"
}

proc record_sdc_command {command frame words} {
  global sdc_records sdc_filter
  set file [expr {[dict exists $frame file] ? [dict get $frame file] : ""}]
  set line [expr {[dict exists $frame line] ? [dict get $frame line] : 0}]
  set text [list $command]
  foreach word $words {
    lappend text [sdc_word $word]
  }
  if {$sdc_filter ne "" && [{*}$sdc_filter $command $words]} {
    puts "constraints: left out at [file tail $file]:$line: [join $text]"
    return
  }
  lappend sdc_records [dict create command $command file $file line $line text [join $text] words $words]
  uplevel 1 [list ::recorded_$command {*}$words]
}

# a word of a command as SDC text, with objects named
proc sdc_word {word} {
  if {![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} {
    if {[llength $word] == 1 && [string is list $word] && ![regexp {[\s{}\[\]$\\;"]} $word]} {
      return $word
    }
    return [list $word]
  }
  set names {}
  foreach object $word {
    if {![regexp "_p_${kind}\$" $object]} {
      error "a list mixes object kinds: $word"
    }
    switch $kind {
      Clock {lappend names [get_name $object]}
      LibertyCell {lappend names */[get_name $object]}
      default {lappend names [get_full_name $object]}
    }
  }
  switch $kind {
    Port {return "\[get_ports [sdc_list [port_patterns $names]]\]"}
    Pin {return "\[get_pins [sdc_list $names]\]"}
    Clock {return "\[get_clocks [sdc_list $names]\]"}
    Instance {return "\[get_cells [sdc_list $names]\]"}
    Net {return "\[get_nets [sdc_list $names]\]"}
    LibertyCell {return "\[get_lib_cells [sdc_list [lsort -unique $names]]\]"}
  }
  error "no SDC form for a $kind object"
}

# names as one argument, braced once
proc sdc_list {names} {
  if {[llength $names] == 1} {
    return [list [lindex $names 0]]
  }
  return [list $names]
}

# a whole bus as name[*]
proc port_patterns {names} {
  set buses {}
  set patterns {}
  foreach name $names {
    if {[regexp {^(\w+)\[\d+\]$} $name -> base]} {
      dict lappend buses $base $name
    } else {
      lappend patterns $name
    }
  }
  dict for {base bits} $buses {
    if {[llength $bits] == [llength [get_ports $base\[*\]]]} {
      lappend patterns "$base\[*\]"
    } else {
      lappend patterns {*}$bits
    }
  }
  return $patterns
}

proc source_lines {file} {
  global source_text
  if {![info exists source_text($file)]} {
    set source_text($file) {}
    if {$file ne "" && [file readable $file]} {
      set handle [open $file]
      set source_text($file) [split [read $handle] \n]
      close $handle
    }
  }
  return $source_text($file)
}

# the comment block right above a source line, without its hash marks
proc comment_above {file line} {
  set lines [source_lines $file]
  set block {}
  set index [expr {$line - 2}]

  # a branch of an if takes the comment above the if
  if {[regexp {^\s*\}\s*else\s*\{\s*$} [lindex $lines $index]]} {
    while {$index > 0 && ![regexp {^\s*if\s.*\{\s*$} [lindex $lines $index]]} {
      incr index -1
    }
  }
  if {[regexp {^\s*if\s.*\{\s*$} [lindex $lines $index]]} {
    incr index -1
  }
  for {} {$index >= 0} {incr index -1} {
    set text [string trim [lindex $lines $index]]
    if {![string match #* $text]} {
      break
    }
    set block [linsert $block 0 [string trim [string range $text 1 end]]]
  }
  return $block
}

# The recorded constraints as one SDC. Every exception must carry its
# reason, so one without a comment above it stops the writer.
proc write_sdc_recorded {path header} {
  global sdc_records sdc_exceptions
  set out [open $path w]
  foreach line $header {
    puts $out [string trimright "# $line"]
  }
  puts $out ""
  puts $out "set_units -time ps -capacitance fF"
  set last {}
  set last_file {}
  set last_line 0
  set missing {}
  foreach record $sdc_records {
    set file [dict get $record file]
    set line [dict get $record line]
    set comment [comment_above $file $line]
    if {[dict get $record command] in $sdc_exceptions && $comment eq ""} {
      lappend missing "[file tail $file]:$line"
    }

    # a new group where the source has a comment, a blank line or a new file
    set gap [expr {$file ne $last_file || $line <= $last_line}]
    foreach text [lrange [source_lines $file] $last_line [expr {$line - 2}]] {
      if {[string trim $text] eq ""} {
        set gap 1
      }
    }
    if {$comment ne "" && $comment ne $last} {
      puts $out ""
      foreach text $comment {
        puts $out "# $text"
      }
    } elseif {$comment eq "" && $file ne $last_file} {
      puts $out "\n# [string map {_ { }} [file rootname [file tail $file]]]"
    } elseif {$gap} {
      puts $out ""
    }
    set last $comment
    set last_file $file
    set last_line $line
    puts $out [dict get $record text]
  }
  close $out
  if {[llength $missing] > 0} {
    error "exceptions without a written reason: [join $missing {, }]"
  }
}
