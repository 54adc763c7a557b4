source [file join [file dirname [info script]] setup.tcl]

read_db $::env(GRT_DB)
set block [ord::get_db_block]
if {![grt::have_routes]} {
  error "$::env(GRT_DB) holds no global routes"
}

# routing runs on its own thread count, pinned so that runs repeat
set_thread_count $::env(ROUTE_THREADS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock M4-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports/route_drc.rpt -output_maze $stage/maze.log \
  -or_seed 1 -drc_report_iter_step 10 -verbose 1

# the kit has no antenna rules, so this only confirms that none apply
check_antennas -report_file $reports/antenna.rpt

write_db $stage/$design.odb
