Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - :doc:`r01_trial_synthesis`
     - synthesis, LAGS 128 and 96
     -
     -
     -
     -
     -
     - 11,188 with macros at 96
   * - :doc:`r02_placement` first
     - detailed placement
     - -91.2 (clk_smp, one scan path)
     - -91.2
     - -4.5 (FF, ideal clocks)
     - 0
     - not routed
     - 11,880 placed
   * - :doc:`r02_placement` after the fix
     - detailed placement
     - +77.5 (clk_smp)
     - 0
     - -1.5 (FF, ideal clocks)
     - 0
     - not routed
     - 11,893 placed
   * - :doc:`r04_placement_clean`, commit 7351888
     - detailed placement, clean checkout
     - +24.5 (clk_smp)
     - 0
     - -4.0 (pclk, FF, ideal clocks)
     - 0
     - not routed
     - 11,901 placed
   * - :doc:`r05_placement_radix8`, commit 44e9c75
     - detailed placement, clean checkout
     - +66.5 (clk_div2)
     - 0
     - 0.0 (pclk, FF, ideal clocks)
     - 0
     - not routed
     - 11,761 placed
   * - :doc:`r03_bench_and_mutants`
     - RTL bench, coverage, mutants
     -
     -
     -
     -
     -
     -
   * - :doc:`r06_clock_tree`, commits 44e9c75 to 4498abd
     - clock trees, five builds
     - -141.7 (tree E, a divider scan input in the flow's constraints)
     -
     - 3,177 endpoints failing at FF before repair (tree E, both corners loaded)
     - not routed
     - not routed
     -
   * - :doc:`r07_first_pass`, commit 44d9c46 on the placement of 4498abd
     - global routing with repair; detailed routing stopped on bank 4's pins (DRT-0255)
     - +5.1 (clk_div2); -175.0 on one clk_smp scan path of the flow's constraints only
     - 0 in the func paths
     - +5.0 (FF, fast corner alone, after hold repair)
     - 0
     - not routed yet
     - 12,519 placed
   * - :doc:`r08_frozen_rtl_bench`, commit 4498abd
     - RTL bench, coverage, mutants, four-state run
     -
     -
     -
     -
     -
     -
   * - :doc:`r09_routed_signoff`, flow of the commit that adds it, RTL of 4498abd
     - detailed routing, fill, GDS, first full sign-off run
     - -116.0 (func SS, scan_in[0] into a divider flop's scan input); internal paths met
     - -116.0
     - -4.4 (func FF, 6 endpoints); -28 (shift SS, a scan input port)
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 12,500 placed, at global routing (51.2%)
   * - :doc:`r10_clean_checkout`, commit e3f67de, clean checkout
     - ``make signoff`` whole: layout to GDS, sign-off run, own checks
     - -116.0, as r09
     - -116.0
     - as r09
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - as r09
   * - :doc:`r11_third_pass`, flow of aae48f7, RTL of 4498abd, working tree
     - detailed routing, fill, GDS; sign-off checks in two partial runs; own checks
     - -43.1 (func SS, scan_in[6] into a clk_div4 flop's scan input, behind nine hold buffers)
     - -60.9
     - -4.7 (func FF, 2 endpoints); met in every other mode and corner
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 12,519 placed, at global routing (51.5%)
   * - :doc:`r12_root_gates`, RTL of d1e15fd, flow of cee704c less its SRAM clock step, working tree
     - detailed routing; four clock trees; measured with the flow's own extraction, no sign-off
     - +32.4 (func SS, routed, own extraction); +6.4 at global routing
     - 0 (func)
     - -6.5 (func FF, 13 endpoints, region 0 registers)
     - 0
     - 0 after routing
     - 12,456 placed, at global routing (51.1%)
   * - :doc:`r13_whole_chain`, RTL of d1e15fd, flow of 2c264ff, working tree
     - synthesis to GDS; the ECO's incremental routing did not converge, so the final database is the routed one; whole sign-off run (SIGNOFF FAIL: 24 pass, gatesim, crossings, slack, electrical fail); own checks; ECO trial with every wire rebuilt
     - +33.3 (func SS, sign-off)
     - 0
     - -3.2 (func and shift FF, 8 endpoints, region 0 registers)
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,248 (sign-off cell area), 51.2% at global routing
   * - :doc:`r14_release`, make signoff from a clean checkout, commits 031a9b6 to 167f739 (RTL of 2902db1)
     - synthesis to GDS with the ECO in the chain; whole sign-off run SIGNOFF PASS (28 pass); every own check; hand-off views. Two failed calls on the way: GRT-0116 after the hold repair, and the tree's sample spread at 84.9 ps (stopped)
     - +51.3 (func SS, sign-off)
     - 0
     - +4.6 (func and shift FF, sign-off)
     - 0
     - 0 after routing and after the ECO; sign-off DRC and LVS clean
     - 11,253 (sign-off cell area), 51.0% at global routing
   * - :doc:`r15_saturation_eco`, release 1.1 ECO on r14's final database, development folder, commits a240b25 to 11f3eae
     - the ECO from the patched copy to GDS, twice, each with the ECO's sign-off run. First build: the changed nets alone did not route (DRT-1231 twice), every wire routed again, setup -43.9 ps and 17 slew pins missed. Second build with isolating buffers: every sign-off check but record and three stale pending rows, every own check of 1.1
     - +40.6 (func SS, sign-off, second build); -43.9 in the first
     - 0 (second build); -49.9 in the first
     - +5.4 (func and shift FF, second build)
     - 0
     - 0 after routing (28 router passes); sign-off DRC and LVS clean
     - 11,338 (sign-off cell area, first build)
   * - :doc:`r16_route_probe`, r15's databases, flow of b63b7e1's route scripts in a working tree
     - routing probe: the cause of the ECO route's DRT-1231 (wires of 1.0 cut on their own pins away from the access point); four tries, one killed for memory, one stopped, one at 17 violations after 13 passes when its session ended, one not run
     -
     -
     -
     -
     - 17 after pass 13 (r16.3, not finished)
     -
   * - :doc:`r17_small_eco`, ECO with fronts, commits 496ce1b to 1172e90, development folder
     - cones, edit, hold repair and a timing read on placement estimates; the build folder was lost before routing
     - +117.4 through the new cells, +39.7 the design (func SS, placement estimates)
     -
     - 1 hold buffer (6.9 ps, func FF)
     -
     - not routed
     -
   * - :doc:`r18_release`, make signoff from a clean checkout of b63b7e1, one call
     - 1.0 and the 1.1 ECO to GDS, both sign-off runs, own checks, hand-off views of 1.1: bootes_acs SIGNOFF PASS (28); bootes_acs_sat SIGNOFF OPEN, only nets_rerouted 1,890 over 400 (listed); ECO 192 cells added, 0 removed, changed nets routed with 1,818 cut-pin nets in 7 passes
     - +51.3 (1.0), +50.9 (1.1), func SS, sign-off
     - 0
     - +4.6 (1.0), +1.6 (1.1), FF, sign-off
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,253 (1.0), 11,280 (1.1) sign-off cell area
   * - :doc:`r19_route_scopes`, 1.0 and the ECO rebuilt in the development folder from 2814912, route scopes tried
     - ECO route with the narrow scope (7 nets beside the 307 changed): DRT-1231 in its third pass on a pin that the stale set of r18 holds; then the local scope (448 nets), stopped by hand in its second pass; hold margin of the new paths derived (15 ps, 16 buffers, 207 cells added), repair only
     - +51.3 (1.0, flow extraction after its ECO stage, SS)
     -
     - +4.6 (1.0, FF, flow extraction)
     - 0
     - narrow: 2,015 after pass 0, 766 after pass 1, stopped; local: 3,968 after pass 0, 1,411 at 90% of pass 1, stopped by hand
     - 11,253 (1.0), 11,280 (1.0 final with the edit's cells)
   * - :doc:`r20_release`, make signoff from a clean checkout of eba2e4f, one call
     - 1.0 and the 1.1 ECO to GDS, both sign-off runs, own checks, hand-off views of 1.1: bootes_acs SIGNOFF PASS (28); bootes_acs_sat SIGNOFF OPEN, only nets_rerouted 1,899 over 400 (listed); ECO 207 cells added (15 ps hold margin, 16 buffers), 0 removed; route on the stale scope clean in 5 passes; run FAILED on the own check fourstate_faults of 1.0 (a planted copy at the 300 s time-out), limit raised in a1aeee7
     - +51.3 (1.0), +51.0 (1.1), func SS, sign-off
     - 0
     - +4.6 (1.0), +4.0 (1.1, a path of 1.0), FF, sign-off
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,253 (1.0), 11,281 (1.1) sign-off cell area
   * - :doc:`r21_release`, make signoff from a clean checkout of e176057, one call, exit 0
     - 1.0 and the 1.1 ECO to GDS, both sign-off runs, own checks, hand-off views of 1.1: bootes_acs SIGNOFF PASS (28); bootes_acs_sat SIGNOFF OPEN, only nets_rerouted 1,899 over 400 (listed); ECO 207 cells added, 0 removed; route on the stale scope clean in 5 passes; every own check of 1.0 (15) and 1.1 (13) passed, views check 0 failures; new paths' routed hold +9.39 ps or more; the same layout and figures as r20
     - +51.3 (1.0), +51.0 (1.1), func SS, sign-off
     - 0
     - +4.6 (1.0), +4.0 (1.1, a path of 1.0), FF, sign-off
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,253 (1.0), 11,281 (1.1) sign-off cell area
   * - :doc:`r22_held_route`, development folder copied from r21's build (e176057), flows of edbcdaa and 30f4fb7
     - ECO route with the held scope (no fallback): r22.1 322 nets, 56 violations left at M2 next to new cells, stopped by hand; r22.2 363 nets clean after three attempts, spliced, sign-off routing, drc and lvs FAIL at held wires over new flops; r22.3 402, 431, 432 (clean) and 561 nets, cut off by the machine's shutdown; floor 402 over the goal of 400, the release keeps the stale scope
     -
     -
     -
     - 0 (global route of the changed nets)
     - r22.1: 1,223 after iteration 0, 56 after iteration 10; r22.2: 0; r22.3: 0 at 432 nets, attempt 4 cut off
     - 11,281 (1.1, r21's edit)
   * - :doc:`r23_release`, make signoff from a clean checkout of 6ce525a, one call
     - 1.0 and the 1.1 ECO to GDS, both sign-off runs, own checks, hand-off views of 1.1: bootes_acs SIGNOFF PASS (28, every figure equal to r21's); bootes_acs_sat SIGNOFF OPEN, only nets_rerouted 1,909 over 400 (listed); ECO 207 cells added, 0 removed; stale scope's route clean in 7 passes, other wires than r21's since the route stage's timing read was taken out (a probe with r21's script gave r21's route); every own check of 1.0 (15) and 1.1 (13) passed, views check 0 failures; a new path's routed hold +3.5 ps, under 1.0's +4.6
     - +51.3 (1.0), +50.8 (1.1), func SS, sign-off
     - 0
     - +4.6 (1.0), +3.5 (1.1, a new path), FF, sign-off
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,253 (1.0), 11,281 (1.1) sign-off cell area
   * - :doc:`r24_release`, make signoff from a clean checkout of 00eac46 (the lock copied again, comments only), one call
     - 1.0 and the 1.1 ECO to GDS, both sign-off runs, own checks, hand-off views of 1.1: bootes_acs SIGNOFF PASS (28); bootes_acs_sat SIGNOFF OPEN, only nets_rerouted 1,909 over 400 (listed); the 32 recorded figures equal to r23's byte for byte, the stale route's passes equal; every own check of 1.0 (15) and 1.1 (13) passed, views check 0 failures
     - +51.3 (1.0), +50.8 (1.1), func SS, sign-off
     - 0
     - +4.6 (1.0), +3.5 (1.1, a new path), FF, sign-off
     - 0
     - 0 after routing; sign-off DRC and LVS clean
     - 11,253 (1.0), 11,281 (1.1) sign-off cell area
