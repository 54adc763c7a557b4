# wire parasitics
source $platform_dir/setRC.tcl

# The platform's clock wire is 51 ohm/um, and the tree is routed on M5 (19).
set_wire_rc -clock -layer M5

# M8 and M9 carry no resistance in the platform, which stops grid analysis
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set_dont_use $dont_use

# constraints, with every object in them found
read_sdc_checked $::env(SDC)

# 5% on-chip variation, 10% on the SRAMs whose Liberty is typical only
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro $macro_masters {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# the root clock gates and the forwarded clock's buffer stand as the RTL has them
set wrapper_cells [get_cells -quiet {u_clkgen.u_*_gate.u_cell u_clkgen.u_aclk_buf.u_cell}]
if {[llength $wrapper_cells] > 0} {
  set_dont_touch $wrapper_cells
}

# The forwarded clock leaves the block through its flop, an inverter and
# its buffer. Repair must not buffer those nets, or the buffers land inside
# the forwarded clock's source latency (and a buffer on the flop's output
# stopped global placement with an assertion in the timer).
set forwarded_buffer [$block findInst u_clkgen.u_aclk_buf.u_cell]
[[$forwarded_buffer findITerm Y] getNet] setDoNotTouch 1
set forwarded_net [[$forwarded_buffer findITerm A] getNet]
for {set depth 0} {$depth < 4} {incr depth} {
  $forwarded_net setDoNotTouch 1
  set driver [[$forwarded_net getFirstOutput] getInst]
  if {[string match u_clkgen.aclk_q* [$driver getName]]} {
    break
  }
  set forwarded_net [[$driver findITerm A] getNet]
}
