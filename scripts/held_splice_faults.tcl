# Plants faults in the held route's splice and special wiring, on the
# hold-repaired database of the ECO (HOLD_DB) and the route stage's folder
# held/ (HELD), and requires each comparison of the stage to report them:
# - spliced: one changed net's wire built from its steps with one point
#   moved by 1 nm no longer equals the scratch session's shapes;
# - held_moved: one held net's wire built again with a point moved no
#   longer equals the held shapes written before the splice;
# - special_lost: a held net made special with one special box removed no
#   longer equals its wire's shapes.
# Any case whose comparison finds no difference fails the script.
set flow [file join [file dirname [file dirname [file normalize [info script]]]] flow]
source $flow/held_route.tcl
source $flow/eco_route_held_stage.tcl

read_db $::env(HOLD_DB)
set block [ord::get_db_block]
set held $::env(HELD)
set attempts [lsort -dictionary [glob -directory $held -type d attempt_*]]
set attempt [lindex $attempts end]
set work $held/faults_splice
file delete -force $work
file mkdir $work
set failures 0
proc verdict {case differ} {
  global failures
  if {$differ eq ""} {
    puts "FAIL: $case: no difference found"
    incr failures
  } else {
    puts "caught: $case: [string range $differ 0 160]"
  }
}

# moves the first point of the first step list that has one by 1 nm in x
proc move_point {steps} {
  set index [lsearch -index 0 $steps point]
  if {$index < 0} {
    error "no point to move"
  }
  set step [lindex $steps $index]
  return [lreplace $steps $index $index [lreplace $step 1 1 [expr {[lindex $step 1] + 1}]]]
}

# spliced
set in [open $attempt/steps.txt]
set moved ""
set names {}
foreach line [split [read $in] \n] {
  if {$line eq ""} {
    continue
  }
  set tab [string first \t $line]
  set name [string range $line 0 [expr {$tab - 1}]]
  set steps [string range $line [expr {$tab + 1}] end]
  if {$moved eq "" && [lsearch -index 0 $steps point] >= 0} {
    set steps [move_point $steps]
    set moved $name
  }
  wire_encode $block [$block findNet $name] $steps
  lappend names $name
}
close $in
set out [open $work/spliced.txt w]
foreach name [lsort $names] {
  set wire [[$block findNet $name] getWire]
  puts $out "$name\t[expr {$wire eq "NULL" ? "" : [join [wire_shapes $wire] {;}]}]"
}
close $out
verdict "spliced ($moved)" [held_same_file $attempt/shapes.txt $work/spliced.txt]

# held_moved: the first held net with a wire
set skip [dict create]
set in [open $attempt/nets.txt]
foreach name [split [read $in] \n] {
  if {$name ne ""} {
    dict set skip $name 1
  }
}
close $in
set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $skip [$net getName]] && [$net getWire] ne "NULL"} {
    set victim $net
    break
  }
}
wire_encode $block $victim [move_point [wire_steps [$victim getWire]]]
write_net_shapes $block $work/held_after.txt $skip
verdict "held_moved ([$victim getName])" [held_same_file $attempt/held.txt $work/held_after.txt]

# special_lost: another held net, made special, loses one box
set first $victim
set victim ""
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $skip [$net getName]] && [$net getWire] ne "NULL" && $net ne $first} {
    set victim $net
    break
  }
}
set out [open $work/special_expected.txt w]
puts $out "[$victim getName]\t[join [wire_shapes [$victim getWire]] {;}]"
close $out
make_held $block $victim
odb::dbSBox_destroy [lindex [[lindex [$victim getSWires] 0] getWires] 0]
write_net_shapes $block $work/special.txt $skip 1
verdict "special_lost ([$victim getName])" [held_same_file $work/special_expected.txt $work/special.txt]

if {$failures > 0} {
  error "held splice faults: $failures cases not caught"
}
puts "held splice faults: every case caught"
