read_db $::env(ODB)
set block [ord::get_db_block]

# masters without a signal pin (taps, fillers, decaps) have no model
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name in $physical} {
    continue
  }
  set signal_pins 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signal_pins
    }
  }
  if {$signal_pins == 0} {
    lappend physical $name
  }
}
puts "netlist: leaving out [join [lsort $physical] {, }]"

file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist: $::env(NETLIST) written"
