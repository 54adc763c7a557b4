source [file join [file dirname [info script]] setup.tcl]

# The global placement runs in a session of its own, because repair here
# misses the nets that scan stitching adds in the same session.
read_db $stage/global.odb
set block [ord::get_db_block]
source $flow_dir/timing.tcl
check_constraints $reports/check_setup.rpt
set scan_state [string trim [read [set in [open $reports/scan.rpt]]]]
close $in

# electrical repair
estimate_parasitics -placement
repair_design

# legal placement
detailed_placement
optimize_mirroring
utl::teeStringBegin
set failed [catch {check_placement -verbose -report_file_name $reports/placement.rpt} message]
set log [utl::teeStringEnd]
if {$failed || ($message ne "" && $message != 0)} {
  error "placement is not legal: $message"
}

# supplies of the cells that placement added, then the physical checks
global_connect
check_supply $reports/supply.rpt
check_macros $reports/macros.rpt
estimate_parasitics -placement

# reports
report_placed_timing $reports
report_placed_design $reports $scan_state

# Global route estimate, only for its overflow: the routes are not kept.
utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
set log [utl::teeStringEnd]
set overflow unknown
regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $log -> overflow
set out [open $reports/route_estimate.rpt w]
puts $out "global route overflow: $overflow"
puts $out $log
close $out

# picture of the placed design, cells coloured by unit
set out [open $stage/cells.txt w]
set outline {}
set vector [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$vector size]} {incr index} {
  set point [$vector get $index]
  lappend outline [$block dbuToMicrons [$point getX]] [$block dbuToMicrons [$point getY]]
}
puts $out $outline
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TAPCELL* $master]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[[$inst getMaster] isBlock]} {
    set unit macro
  } elseif {[regexp {^(g_group\[[0-9]+\]|u_[a-z_]+)\.} $name -> prefix]} {
    set unit $prefix
  } else {
    set unit other
  }
  set box [$inst getBBox]
  puts $out "$unit [$block dbuToMicrons [$box xMin]] [$block dbuToMicrons [$box yMin]]\
    [$block dbuToMicrons [$box xMax]] [$block dbuToMicrons [$box yMax]]"
}
close $out
exec klayout -zz -r $flow_dir/image.py -rd cells=$stage/cells.txt -rd png=$stage/$design.png

write_db $stage/$design.odb
