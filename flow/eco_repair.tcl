# Hold repair of the ECO's changed nets at the fast corner, one mode per
# session. Every cell and unchanged net of the released layout is held, so
# the repair only buffers the changed nets and only sizes new cells.
source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]
source [file join [file dirname [info script]] eco_endpoint.tcl]

set_thread_count 4
set stage $::env(STAGE_DIR)
set tag $::env(REPAIR_TAG)
set reports $stage/reports/$tag
file mkdir $reports
suppress_message STA 1212

set kind $::env(REPAIR_KIND)
if {$kind ne "hold"} {
  error "REPAIR_KIND is $kind; only hold is repaired here"
}
set corner ff
define_corners $corner
foreach lib [corner_libs $corner] {
  read_liberty -corner $corner $lib
}
read_db $::env(REPAIR_DB)
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use
set ::clock_tree_built 1
read_sdc_checked $::env(SDC)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# new cells and changed nets so far
proc read_names {path} {
  set names [dict create]
  set in [open $path]
  foreach line [split [read $in] \n] {
    if {$line ne ""} {
      dict set names $line 1
    }
  }
  close $in
  return $names
}
set new_cells [read_names $::env(CELLS_IN)]
set changed [read_names $::env(NETS_IN)]

# Cells are not held, because the repair cannot put a buffer ahead of a
# held load (RSZ-3009). Hold repair only adds buffers, and no cell of 1.0
# may change its master, which is checked below.
set masters_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
set held_insts {}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $changed [$net getName]] && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "held: [llength $held_nets] unchanged nets"

# New nets have no wires yet, so every net is timed from its placement.
estimate_parasitics -placement
set side min
report_checks -path_delay $side -group_path_count 20 -format end > $reports/before.rpt

# misses within the margin among the changed nets' paths
# Every path end within the margin is read; one whose endpoint or net
# cannot be read stops the stage (flow/eco_endpoint.tcl). Output ports are
# read through the database: in release run r18 the timer gave no net for
# the 19 stream output ports within the margin in each mode, and the
# stage skipped them.
proc new_path_misses {margin} {
  global changed side block
  set misses {}
  foreach path_end [find_timing_paths -path_delay $side -slack_max $margin \
      -group_path_count 100000 -endpoint_path_count 1] {
    if {[dict exists $changed [endpoint_net_name $block $path_end]]} {
      lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]]
    }
  }
  return $misses
}
set margin $::env(REPAIR_MARGIN)
set before [new_path_misses $margin]
set slew_before [sta::max_slew_violation_count]

set names_before [dict create]
foreach inst [$block getInsts] {
  dict set names_before [$inst getName] 1
}
repair_timing -hold -hold_margin $margin -max_buffer_percent 5

# the repair's buffers join the new cells, and only they move into place
# The repair's buffers are renamed under the ECO's prefix, so that they
# stand apart from the repair buffers of the released layout.
set repaired {}
set count 0
foreach inst [$block getInsts] {
  if {![dict exists $names_before [$inst getName]]} {
    set name "eco_${kind}_${tag}_[incr count]"
    if {![$inst rename $name]} {
      error "cannot rename [$inst getName] to $name"
    }
    lappend repaired $inst
    dict set new_cells $name 1
  }
}
foreach inst $repaired {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed [$net getName] 1
    }
  }
}
if {[llength $repaired] > 0} {
  set_placement_padding -instances [get_cells [lmap inst $repaired {$inst getName}]] -left 1 -right 1
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
utl::teeStringEnd
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}
global_connect

estimate_parasitics -placement
set after [new_path_misses $margin]
set slew_after [sta::max_slew_violation_count]
report_checks -path_delay $side -group_path_count 20 -format end > $reports/after.rpt
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
    error "the repair changed the master of $name"
  }
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

set out [open $reports/repair.rpt w]
puts $out "slew misses before and after the repair: $slew_before, $slew_after"
puts $out "paths of changed nets within the margin before the repair: [llength $before]"
foreach miss $before {
  puts $out [format "  %-60s %8.1f ps" [lindex $miss 0] [lindex $miss 1]]
}
puts $out "buffers added: [llength $repaired]"
puts $out "paths of changed nets within the margin after the repair: [llength $after]"
foreach miss $after {
  puts $out [format "  %-60s %8.1f ps" [lindex $miss 0] [lindex $miss 1]]
}
close $out
puts [read [set in [open $reports/repair.rpt]]]
close $in

set out [open $::env(CELLS_OUT) w]
puts $out [join [lsort [dict keys $new_cells]] \n]
close $out
set out [open $::env(NETS_OUT) w]
foreach name [lsort [dict keys $changed]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    puts $out $name
  }
}
close $out
write_db $::env(REPAIR_OUT)
