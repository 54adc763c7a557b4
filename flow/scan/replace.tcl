set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  utl::error FLW 801 "scan replace: no net on port scan_en"
}
set scan_enable [$scan_enable_port getNet]

# the chains are stitched after global placement, so every SI waits on one tie
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie [odb::dbInst_create $block $tie_master scan_si_tie]
set scan_in_low [odb::dbNet_create $block scan_si_low]
[$tie findITerm L] connect $scan_in_low

# swapMaster refuses masters with other pins, so each flop is rebuilt in place under its own name
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_name SDFHx${drive}_ASAP7_75t_$flavour
  set scan_master [$db findMaster $scan_name]
  if {$scan_master eq "NULL"} {
    utl::error FLW 802 "scan replace: $scan_name is not loaded"
  }

  set name [$inst getName]
  set connections {}
  foreach term {D CLK QN} {
    lappend connections $term [[$inst findITerm $term] getNet]
  }
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set module [$inst getModule]
  set dont_touch [$inst isDoNotTouch]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name 0 $module]
  dict for {term net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $term] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $scan_in_low
  $scan_flop setOrient $orient
  $scan_flop setLocation {*}$location
  if {$status ne "NONE"} {
    $scan_flop setPlacementStatus $status
  }
  if {$dont_touch} {
    $scan_flop setDoNotTouch 1
  }
  dict incr swapped "$master_name -> $scan_name"
}

set total 0
dict for {pair count} $swapped {
  puts "scan replace: $pair  $count"
  incr total $count
}
puts "scan replace: $total flops"

# every register left must be a scan flop, the SRAM macros aside
set left [dict create]
foreach cell [all_registers -cells] {
  set master_name [get_property $cell ref_name]
  if {[[$db findMaster $master_name] isBlock] || [string match SDFH* $master_name]} {
    continue
  }
  dict incr left $master_name
}
if {[dict size $left]} {
  dict for {master_name count} $left {
    puts "scan replace: not scannable  $master_name  $count"
  }
  utl::error FLW 803 "scan replace: [dict size $left] register masters have no scan twin"
}
if {$total == 0} {
  utl::error FLW 804 "scan replace: no DFFHQN flop found"
}
