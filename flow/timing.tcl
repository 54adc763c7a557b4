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

# the clock generator's buffers, delays and muxes stand as the RTL has them
set wrapper_cells [get_cells -quiet {u_clkgen.*_buf.u_cell u_clkgen.*_dly.u_cell u_clkgen.*_mux.u_*}]
if {[llength $wrapper_cells] > 0} {
  set_dont_touch $wrapper_cells
}
