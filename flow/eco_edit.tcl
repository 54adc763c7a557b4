source [file join [file dirname [info script]] platform.tcl]
source [file join [file dirname [info script]] util.tcl]

set_thread_count 4
set stage $::env(STAGE_DIR)
set reports $stage/reports
file mkdir $reports

read_db $::env(START_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# cells of the released layout, with their masters and places
set start [dict create]
foreach inst [$block getInsts] {
  dict set start [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

set added {}
set touched [dict create]
set nets [dict create]
set serial 0

proc mark {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# The database keeps the brackets inside a name escaped, as the
# synthesized netlist's escaped identifiers had them.
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc pin_of {inst_name pin} {
  global block
  set inst [$block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "no instance $inst_name in the released layout"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

# A reference names a net of the edit list, a pin of the released layout
# whose net is taken, or an input port, taken behind its port buffer.
# released: names a changed register's input, whose net goes to its front.
proc eco_net {reference} {
  global block nets serial
  lassign [split $reference :] kind name
  set name [string range $reference [expr {[string length $kind] + 1}] end]
  switch $kind {
    eco {
      if {![dict exists $nets $name]} {
        set net_name "eco_net_[incr serial]"
        if {[$block findNet $net_name] ne "NULL"} {
          error "net $net_name exists already"
        }
        dict set nets $name [odb::dbNet_create $block $net_name]
      }
      return [dict get $nets $name]
    }
    pin -
    released {
      set slash [string last / $name]
      set iterm [pin_of [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_net_[incr serial]"]
        $iterm connect $net
      }
      return $net
    }
    port {
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        error "no port $name"
      }
      set net [$bterm getNet]
      set loads [$net getITerms]
      set first [lindex $loads 0]
      if {[llength $loads] == 1 && [string match BUF* [[[$first getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y]
        set net [$net getNet]
      }
      return $net
    }
  }
  error "reference $reference not understood"
}

proc new_inst {name master_name} {
  global db block added
  set name [db_name $name]
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  return $inst
}

# New loads on a net of 1.0 hang behind a buffer of their own, so that the
# released paths through that net keep their load. Routed without it, a
# reset net that had gained loads missed setup by 44 ps into a clock gate's
# enable, and 17 pins of such nets missed the slew limit (run r15).
set isolated [dict create]
proc load_net {reference} {
  global isolated block
  set net [eco_net $reference]
  if {[string match eco:* $reference] || [string match released:* $reference]} {
    return $net
  }
  set name [$net getName]
  if {![dict exists $isolated $name]} {
    set buffer [new_inst "eco_isolate_[expr {[dict size $isolated] + 1}]" $::isolate_master]
    set out [odb::dbNet_create $block "eco_isolate_net_[expr {[dict size $isolated] + 1}]"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    mark $net
    mark $out
    dict set isolated $name $out
  }
  return [dict get $isolated $name]
}
set isolate_master BUFx2_ASAP7_75t_$vt_primary

# a cell of a copied cone, named after its unit and its synthesis number
proc eco_cell {name master pins} {
  set unit [lindex [split $name .] 0]
  regsub {^.*\._?([0-9]+)_?$} $name {\1} number
  if {[string match *.eco_front_* $name]} {
    set inst [new_inst $name $master]
  } else {
    set inst [new_inst [expr {$unit eq $name ? "eco_$number" : "$unit.eco_$number"}] $master]
  }
  foreach {pin reference} $pins {
    if {[[[$inst findITerm $pin] getMTerm] getIoType] eq "OUTPUT"} {
      set net [eco_net $reference]
    } else {
      set net [load_net $reference]
    }
    [$inst findITerm $pin] connect $net
    mark $net
  }
}

# A new register becomes a scan flop on the leaf clock net of a register of
# its own clock, and goes into that register's chain just ahead of it.
set partners_used [dict create]
set chain_inserts {}
proc eco_flop {name master d qn partners} {
  global block partners_used chain_inserts
  set best ""
  set best_length -1
  foreach partner $partners {
    set partner [db_name $partner]
    set inst [$block findInst $partner]
    if {$inst eq "NULL" || [dict exists $partners_used $partner]} {
      continue
    }
    set si [$inst findITerm SI]
    if {$si eq "NULL" || [$si getNet] eq "NULL" || [chain_head $inst]} {
      continue
    }
    set length 0
    while {$length < [string length $name] && [string index $name $length] eq [string index $partner $length]} {
      incr length
    }
    if {$length > $best_length} {
      set best $inst
      set best_length $length
    }
  }
  if {$best eq ""} {
    error "no register of the clock of $name can take it into its chain"
  }
  dict set partners_used [$best getName] 1
  set inst [new_inst $name $master]
  foreach {pin net} [list D [load_net $d] QN [eco_net $qn] CLK [[$best findITerm CLK] getNet] \
      SE [[$best findITerm SE] getNet] SI [[$best findITerm SI] getNet]] {
    [$inst findITerm $pin] connect $net
    mark $net
  }
  set best_si [$best findITerm SI]
  $best_si disconnect
  $best_si connect [eco_net $qn]
  $inst setLocation {*}[$best getLocation]
  $inst setPlacementStatus PLACED
  lappend chain_inserts [list [$inst getName] [$best getName]]
}

# Chains enter through a port buffer, so a head flop's scan input leads back
# through buffers and inverters to a port.
proc chain_head {inst} {
  set net [[$inst findITerm SI] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set driver_inst [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$driver_inst getMaster] getName]]} {
      return 0
    }
    set net [[$driver_inst findITerm A] getNet]
  }
  return 0
}

set dropped [dict create]
proc eco_connect {inst_name pin reference} {
  global dropped
  set iterm [pin_of $inst_name $pin]
  mark [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    dict set dropped [[$iterm getNet] getName] 1
  }
  $iterm disconnect
  set net [load_net $reference]
  $iterm connect $net
  mark $net
}

source $::env(ECO_EDITS)
puts "edit list applied: [llength $added] cells added"

# Gates of the released layout that drive nothing once the changed pins
# left their nets are removed, back from those nets until a gate still
# drives something. Registers, clock gates, macros and cells that drove
# nothing in the released layout (the tree's dummy loads) stay.
set removed {}
set work [dict keys $dropped]
set visited [dict create]
while {[llength $work] > 0} {
  dict set visited [lindex $work 0] 1
  set net [$block findNet [lindex $work 0]]
  set work [lrange $work 1 end]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [llength [$net getITerms]] > 1} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|DLL|ICG)} [$master getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set out_net [$iterm getNet]
    if {[$iterm isOutputSignal] && $out_net ne "NULL" && ([llength [$out_net getITerms]] > 1
        || [llength [$out_net getBTerms]] > 0)} {
      set used 1
    }
  }
  if {$used} {
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    set in_net [$iterm getNet]
    if {$in_net ne "NULL"} {
      mark $in_net
      if {[$iterm isInputSignal]} {
        lappend inputs [$in_net getName]
      }
    }
  }
  lappend removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  set work [concat $work $inputs]
}
foreach name [dict keys $visited] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}
puts "dead gates removed: [llength $removed]"

# first places: a new flop beside its chain partner, a gate at the mean of
# the placed cells that it connects, in passes until every gate has one, and
# three more so that gates between new cells settle between them
set placed [dict create]
foreach inst $added {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] 1
  }
}
set extra 0
for {set pass 0} {$pass < 100 && $extra < 3} {incr pass} {
  if {[dict size $placed] == [llength $added]} {
    incr extra
  }
  foreach inst $added {
    if {[dict exists $placed [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    set xs 0.0
    set ys 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {[dict exists $start [$other_inst getName]] || [dict exists $placed [$other_inst getName]]} {
          lassign [$other_inst getLocation] x y
          set xs [expr {$xs + $x}]
          set ys [expr {$ys + $y}]
          incr count
        }
      }
    }
    if {$count > 0} {
      $inst setLocation [expr {round($xs / $count)}] [expr {round($ys / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
}
foreach inst $added {
  if {![dict exists $placed [$inst getName]]} {
    error "[$inst getName] connects to no placed cell"
  }
  $inst setPlacementStatus PLACED
}

# The fill goes, every cell of the released layout is locked, and the
# legalizer moves only the new cells into free sites. The fill comes back
# in the final stage.
# A new cell keeps a free site on either side, because a new cell abutting
# a cell of 1.0 took the access points of its pins: the router stopped with
# DRT-1231 on a scan input of a merge register (run r15).
remove_fillers
set_placement_padding -instances [get_cells [lmap inst $added {$inst getName}]] -left 1 -right 1
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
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

# no cell of the released layout moved or changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start $name]} {
    lassign [dict get $start $name] master location
    if {[[$inst getMaster] getName] ne $master || [$inst getLocation] ne $location} {
      error "$name of the released layout moved or changed"
    }
  }
}

# reports: cells added and removed, nets to route, and the chain report
set out [open $reports/added.txt w]
foreach inst $added {
  lassign [$inst getLocation] x y
  puts $out [format "%-48s %-26s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] \
    [$block dbuToMicrons $x] [$block dbuToMicrons $y]]
}
close $out
set out [open $reports/removed.txt w]
foreach record $removed {
  puts $out [format "%-48s %s" {*}$record]
}
close $out
foreach inst $added {
  foreach iterm [$inst getITerms] {
    mark [$iterm getNet]
  }
}
set out [open $stage/new_cells.txt w]
foreach inst $added {
  puts $out [$inst getName]
}
close $out
set out [open $stage/changed_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
    puts $out $name
  }
}
close $out

# each chain gains the flops put into it, and keeps its head and tail
set chain_of [dict create]
foreach port [$block getBTerms] {
  if {![regexp {^scan_out\[([0-9]+)\]$} [$port getName] -> chain]} {
    continue
  }
  set net [$port getNet]
  set steps 0
  while {[incr steps] < 20000} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      dict set chain_of [$inst getName] $chain
      set input SI
    } elseif {[string match DLL* $master]} {
      set input D
    } else {
      set input A
    }
    set iterm [$inst findITerm $input]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      break
    }
    set net [$iterm getNet]
    if {[llength [$net getBTerms]] > 0} {
      break
    }
  }
}
set gained [dict create]
foreach insert $chain_inserts {
  lassign $insert name partner
  if {![dict exists $chain_of $name]} {
    error "$name is on no chain that leads to a scan output"
  }
  dict incr gained [dict get $chain_of $name]
}
set in [open $::env(START_CHAINS)]
set lines [split [string trimright [read $in]] \n]
close $in
set out [open $reports/scan_chains.rpt w]
puts $out [lindex $lines 0]
foreach line [lrange $lines 1 end] {
  set chain [lindex $line 0]
  set count [lindex $line 1]
  set extra [expr {[dict exists $gained $chain] ? [dict get $gained $chain] : 0}]
  regsub {^(\S+\s+)(\d+)} $line [format "\\1%[string length $count]d" [expr {$count + $extra}]] line
  puts $out $line
}
close $out

puts "cells added [llength $added], removed [llength $removed], nets to route [dict size $touched]"
write_db $stage/edit.odb
