# Hold ECO on the routed database, at the fast corner alone and with
# parasitics extracted from the routed wires. Only new and resized cells
# move; the nets on their pins lose their wires and are routed again.
# With no hold miss the database goes out unchanged.
set flow_dir [file dirname [info script]]
source $flow_dir/platform.tcl
source $flow_dir/util.tcl

set_thread_count 4
set design $::env(DESIGN)
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports
suppress_message STA 1212

define_corners ff
foreach lib [corner_libs ff] {
  read_liberty -corner ff $lib
}
read_db $::env(ROUTE_DB)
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
set_dont_touch [get_cells {u_clkgen.*_buf.u_cell u_clkgen.*_dly.u_cell u_clkgen.*_mux.u_*}]

# the divider's outputs stay as built (see hold.tcl)
foreach divider {div2 div4} {
  set output [[[$block findInst u_clkgen.${divider}_q_reg] findITerm QN] getNet]
  $output setDoNotTouch 1
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[string match INV* [[$load getMaster] getName]]} {
      [[$load findITerm Y] getNet] setDoNotTouch 1
    }
  }
}

# parasitics of the routed wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $stage/routed.spef
read_spef -corner ff $stage/routed.spef
report_checks -path_delay min -group_path_count 20 -format end > $reports/before.rpt
report_worst_slack -min > $reports/worst_before.rpt

# what stands before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  $::env(ROUTE_ADJUSTMENT)
global_route -start_incremental
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 5

# new and resized cells
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set out [open $reports/eco.rpt w]
puts $out "new or resized cells: [llength $changed]"

if {[llength $changed] > 0} {
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # every net on a changed cell is routed again
  set nets {}
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts $out "nets routed again: [llength $nets]"
  global_route -end_incremental -congestion_report_file $reports/congestion.rpt
  utl::teeStringBegin
  set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
  utl::teeStringEnd
  if {$failed || ($message ne "" && $message != 0)} {
    error "placement is not legal: $message"
  }
  global_connect
  set_thread_count $::env(ROUTE_THREADS)
  detailed_route -output_drc $reports/route_drc.rpt -or_seed 1 -verbose 1
} else {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental
}
close $out

write_db $stage/$design.odb
