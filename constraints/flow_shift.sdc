# Implementation only: the shift mode as the sign-off constraints give it,
# for the flow's second hold repair after global routing. In shift the
# divided branches run through the bypass muxes' matched delays and come up
# to 89 ps before the clk_smp leaves, and the flow, which repaired hold in
# func only, left misses of up to 19 ps at the fast corner (run r09).
source [file join [file dirname [file normalize [info script]]] shift.sdc]

# the scan inputs' hold budget starts 50 ps early, as in the func flow
# constraints
set_input_delay {*}$tester -min -50 $sample_scan_in
