name,figure,value
bootes_acs,bench_samples_per_cycle,8
bootes_acs,bench_workload_end_ns,28749.6
bootes_acs,bench_workload_start_ns,23629.6
bootes_acs,cell_area_um2,11252.7
bootes_acs,core_area_um2,28609.5
bootes_acs,die_area_um2,30093.1
bootes_acs,excepted_endpoints,2557
bootes_acs,exceptions,22
bootes_acs,hold_slack_ns,0.004611
bootes_acs,max_delays_ns,15.6
bootes_acs,period_ns,0.8
bootes_acs,power_mw,45.5512
bootes_acs,setup_slack_ns,0.051294
bootes_acs,synth_cells,75061
bootes_acs,timed_endpoints,42924
bootes_acs,wire_length_um,416474
bootes_acs_sat,bench_samples_per_cycle,8
bootes_acs_sat,bench_workload_end_ns,28749.6
bootes_acs_sat,bench_workload_start_ns,23629.6
bootes_acs_sat,cell_area_um2,11280.7
bootes_acs_sat,core_area_um2,28609.5
bootes_acs_sat,die_area_um2,30093.1
bootes_acs_sat,excepted_endpoints,2603
bootes_acs_sat,exceptions,22
bootes_acs_sat,hold_slack_ns,0.003485
bootes_acs_sat,max_delays_ns,15.6
bootes_acs_sat,period_ns,0.8
bootes_acs_sat,power_mw,45.5689
bootes_acs_sat,setup_slack_ns,0.050801
bootes_acs_sat,synth_cells,76416
bootes_acs_sat,timed_endpoints,43104
bootes_acs_sat,wire_length_um,420611
