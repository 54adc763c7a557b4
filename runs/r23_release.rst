Release run of 1.1 from 6ce525a
===============================

Run r23 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit 6ce525a, with an empty build folder and an empty home, under ``env
-i`` with only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: one uninterrupted call, started at 20:28 UTC on 23
December, 12 minutes into its session and as its first run, and ended at
00:07:54 UTC on 24 December (3 hours 40 minutes). It built 1.0's layout,
the saturation count ECO on it, both sign-off runs, the own checks of both
databases and the hand-off views of 1.1. The launching command did not
keep make's exit status; the log has neither the target's failure line
(``signoff: a sign-off run, an own check or the hand-off views failed``)
nor an error line of make, so the target ended with status 0.

Why the run was made: since release run r21 (e176057) the ECO's route
stage (``flow/eco_route.tcl``) gained the held scope (run r22) and lost
its timing read at global route. The release's scope stays ``stale``, but
the stage's script changed, so 1.1 was built and signed off again. The
other commits since e176057 add report targets, the held scope's own
scripts and CI cases, and records; none changes RTL, a constraint, a
patch or another stage of ``make signoff``.

Verdicts
--------

From the make log (the last lines of both sign-off runs)::

   SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
           fail nets_rerouted: 1909 (at most 400) [open: ...]
   own checks (1.0): every check passed or is listed as open
   own checks (sat): every check passed or is listed as open
   views check: 0 failures

- ``bootes_acs`` (1.0, rebuilt from its locked files): SIGNOFF PASS, 28
  checks, with every figure equal to runs r20 and r21 (below).
- ``bootes_acs_sat`` (1.1): SIGNOFF OPEN, with ``goals:nets_rerouted``
  (1,909 against 400), listed in ``signoff/pending`` before the run, as
  its only open item. Every other check passed, among them ``frozen`` (7
  of 7), ``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``,
  ``drc``, ``lvs``, ``slack``, ``electrical`` and ``ir``. 1.1 is not
  signed off PASS while that row is open.
- Cells added 207 (goal 210); none removed, moved or resized.
- Own checks: 15 of 15 of 1.0 passed (``fourstate_faults: PASS (16 of 16
  caught)``), 13 of 13 of 1.1 passed.
- Hand-off views of 1.1: ``views check: 0 failures`` (40 comparisons:
  30 of the models against flat timing, 10 of the integration constraints
  against sign-off's, beside the LEF, Liberty, netlist and SPEF checks and
  the constraints' reads); the largest difference 14.8 ps (``m_axis_tready`` setup
  at SS, model 218.6 ps against flat 233.4 ps), tolerance 25 ps.
- 1.1's worst hold is +3.5 ps at FF (func and shift), on a new path:
  ``u_bridge.status_ded_count[30]_reg/QN`` to
  ``u_bridge.status_clip_count[5]_reg/SI``. It is met, but under 1.0's
  worst of +4.6 ps, which the hold margin of the new paths was set to
  keep (below).

Stage times
-----------

make's ``done in`` lines. This machine is not run r21's: its 1.0 stages up
to GDS took 0.58 times r21's, 1.12 times run r18's.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 10

   * - stage
     - r18 (s)
     - r21 (s)
     - r23 (s)
     - r23 / r21
   * - 1.0 synthesis
     - 125
     - 263
     - 115
     - 0.44
   * - floorplan
     - 23
     - 54
     - 30
     - 0.56
   * - global placement
     - 404
     - 911
     - 454
     - 0.50
   * - placement
     - 124
     - 251
     - 138
     - 0.55
   * - clock tree
     - 532
     - 1,286
     - 606
     - 0.47
   * - its repair
     - 197
     - 426
     - 258
     - 0.61
   * - hold
     - 92
     - 216
     - 123
     - 0.57
   * - global routing
     - 481
     - 1,005
     - 576
     - 0.57
   * - hold in func and shift
     - 146
     - 246
     - 178
     - 0.72
   * - detailed routing
     - 1,849
     - 3,363
     - 1,998
     - 0.59
   * - the ECO stage of 1.0 (r23: extraction 70, repair and route 2,017,
       extraction 68, report 45)
     - 2,012
     - 3,542
     - 2,200
     - 0.62
   * - fill and reports
     - 129
     - 262
     - 144
     - 0.55
   * - GDS
     - 9
     - 18
     - 10
     -
   * - **1.0 up to GDS**
     - **6,123**
     - **11,843**
     - **6,830**
     - **0.58**
   * - 1.1 patched synthesis
     - 109
     - 212
     - 126
     - 0.59
   * - cones
     - 406
     - 443
     - 412
     - 0.93
   * - edit
     - 7
     - 12
     - 7
     -
   * - hold repair, func and shift
     - 101
     - 185
     - 141
     - 0.76
   * - route (stale scope)
     - 1,459
     - 2,440
     - 1,648
     - 0.68
   * - fill and reports
     - 123
     - 224
     - 132
     - 0.59
   * - GDS
     - 8
     - 20
     - 10
     -
   * - both sign-off runs, own checks, hand-off views
     - about 3,000
     - about 7,080
     - about 3,870 (the sign-off runs about 1,370 each, beside the own
       checks)
     -
   * - whole call
     -
     - 22,479
     - 13,176
     - 0.59

Beside this run nothing ran but reads of its logs. 1.0's ECO stage routed through 19,285, 2,166, 1,141,
21, 1, 1 and 0 violations, as in runs r18, r20 and r21.

The ECO
-------

As in run r21: 191 cells added by the edit and 16 hold buffers by the
repair (``RSZ-0032 Inserted 16 hold buffers``), 207 in all; changed nets
322; the new paths' hold with placement estimates is r21's to the last
digit (below), so the repaired database is r21's.

The route stage (``reports/route.rpt``, without its per-pin lines)::

   scope: stale
   changed nets: 322
   wires removed: 115
   incremental global route overflow: 0
   cuts on pins away from the chosen access point: 2388, on 2383 pins of 1818 nets
   of which stripped: 2388, on 2383 pins of 1818 nets, whose wires are rebuilt
   other nets whose wires are rebuilt: 0
   router violations after iteration 0: 6515
   router violations after iteration 1: 1162
   router violations after iteration 2: 918
   router violations after iteration 3: 60
   router violations after iteration 4: 5
   router violations after iteration 5: 5
   router violations after iteration 6: 0

The stale scope routed clean in its first try, in seven passes; the
fallback did not run and the log has no ``DRT-1231``. The route set is
r21's (the same cuts, pins and nets), but the router's passes are not:
r21 had 6,682, 1,156, 894, 73 and 0. The stage's session before
``detailed_route`` differs from r21's by one thing, the timing read at
global route that was taken out (slow-corner Liberty, the SDC, derates
and ``estimate_parasitics -global_routing``). A probe (section Route
probe) ran e176057's ``flow/eco_route.tcl`` on this run's repaired
database and got r21's lines, so the timing read's removal is what
changed the route; which of its calls the router's result depends on was
not traced. Both routes are clean; the layouts differ in the rebuilt
nets' wires, and with them ``nets_rerouted`` (1,909 against 1,899) and
the new paths' routed hold.

Frozen figures
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r21
     - r23
   * - ``cells_added``
     - 210
     - 207
     - 207
   * - ``cells_removed``
     - 0
     - 0
     - 0
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 400
     - 1,899 (open, listed)
     - 1,909 (open, listed)

Before and after, like for like
-------------------------------

Final database of 1.0 and of 1.1, both from this run, with r21's 1.1
beside them. Sign-off figures are from each ``signoff run``
(``report.json``); the design check is ``scripts/check_design.tcl`` (own
checks ``design_final`` and ``sat_design_final``). Every figure of 1.0
equals runs r20 and r21.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - figure, final database
     - 1.0, r23
     - 1.1, r23
     - 1.1, r21
     - from
   * - standard cells
     - 80,609
     - 80,816
     - 80,816
     - design check
   * - without buffers and ties
     - 71,907
     - 72,065
     - 72,065
     - design check
   * - standard cell area
     - 11,253 um2
     - 11,281 um2
     - 11,281 um2
     - design check and sign-off
   * - utilization (with taps)
     - 50.95% (51.30%)
     - 51.07% (51.42%)
     - 51.07% (51.42%)
     - design check
   * - signal wire length, vias
     - 416,474 um, 787,717
     - 420,611 um, 791,466
     - 420,584 um, 791,372
     - sign-off ``routing``
   * - setup, func SS
     - +51.3 ps
     - +50.8 ps
     - +51.0 ps
     - sign-off ``slack``
   * - setup, shift SS
     - +329.0 ps
     - +261.9 ps
     - +260.0 ps
     - sign-off ``slack``
   * - hold, FF (func and shift)
     - +4.6 ps
     - +3.5 ps
     - +4.0 ps
     - sign-off ``slack``
   * - hold, SS (func)
     - +17.6 ps
     - +17.3 ps
     - +17.6 ps
     - sign-off ``slack``
   * - clock skew, latency (worst of both modes and corners)
     - 86.9 ps, 307.1 ps
     - 87.2 ps, 308.0 ps
     - 87.3 ps, 307.9 ps
     - sign-off ``clocks``
   * - IR drop VDD
     - 1.89%
     - 1.89%
     - 1.89%
     - sign-off ``ir``
   * - power at TT, workload
     - 45.55 mW
     - 45.57 mW
     - 45.57 mW
     - sign-off ``power``
   * - timed endpoints, excepted endpoints
     - 42,924, 2,557
     - 43,104, 2,603
     - 43,104, 2,603
     - sign-off ``constrained``, ``exceptions``

``--record`` rewrote three of 1.1's rows of ``runs/signoff.csv``
(``hold_slack_ns`` 0.004017 to 0.003485, ``setup_slack_ns`` 0.051026 to
0.050801, ``wire_length_um`` 420584 to 420611); 1.0's rows did not
change.

Hold of 1.1
-----------

1.1's worst hold, +3.5 ps at FF in func and shift, is on a new path, the
scan input of the new register ``u_bridge.status_clip_count[5]``. r21's
two worst paths, scan paths of 1.0 that the ECO did not change, are now
``u_bridge.table_live_q_reg/SI`` at +4.3 ps (r21 +4.0, 1.0 +4.6) and
``u_regs.prdata[23]_reg/SI`` at +9.0 ps (r21 +4.0): they moved with the
rebuilt nets' new wires, not back to 1.0's figure; what sets each of them
was not traced path by path.

``make sat-hold-shift``, run in the release clone after the run, at FF:
125 path ends on changed nets in func and 522 in shift, every one read.
The lowest routed path ends in func (shift gives the same), and the
report's last lines::

   mode   path end                                                        placed    routed   shift  (ps, hold at ff)
   func   u_bridge.status_clip_count[5]_reg/SI                             18.69      3.49   15.20
   func   u_bridge.status_clip_count[0]_reg/D                              22.79     12.36   10.43
   func   u_bridge.status_clip_count[2]_reg/D                              22.39     12.47    9.92
   func   u_bridge.status_clip_count[4]_reg/SI                             15.50     14.06    1.44
   func   u_correct.clip_count_q[6]_reg/SI                                 15.39     14.94    0.45
   func   u_correct.clip_count_q[7]_reg/SI                                 27.21     15.05   12.16
   func   u_correct.difference_gain_q[0]_reg/SI                            16.12     15.78    0.34
   func   u_correct.clip_count_q[5]_reg/SI                                 17.82     17.12    0.70
      ...
   largest shift within 40 ps: 15.20 ps (func, u_bridge.status_clip_count[5]_reg/SI)
   margin called for: 4.6 + 15.20, rounded up: 20 ps
   margin in use: 15 ps, which does not cover it

The placed figures are r21's; the routed ones moved with the route. The
same path end was +9.39 ps in r21. Its shift from placement to route,
15.20 ps, is larger than the 15 ps margin, so it ends 1.1 ps under 1.0's
worst. The weakness that runs r20 and r21 listed (largest shift 12.5 ps
against the same margin, rule asking 18 ps) has shown itself: the margin
holds only while the route's shifts stay under it. It stays open
(README, Open); raising the margin reruns the repair and the route, and
the cells it would add against the goal of 210 (207 used) were not
counted.

Timing on the flow's extraction
-------------------------------

``make sat-timing`` on this run's final database of 1.1, one corner a
session (``flow/eco_timing.tcl`` of e45bed9, run in the release clone
after the run), in ps::

   == func (setup at SS, hold at FF, ps; one corner a session)
   clock          check  corner       wns        tns failing
   clk_div2       setup  ss      117.4        0.0       0
   clk_div4       setup  ss       59.6        0.0       0
   clk_smp        setup  ss       50.8        0.0       0
   m_axis_aclk    setup  ss     1561.1        0.0       0
   pclk           setup  ss     4006.3        0.0       0
   clk_div2       hold   ff        4.3        0.0       0
   clk_div4       hold   ff        3.5        0.0       0
   clk_smp        hold   ff        4.9        0.0       0
   m_axis_aclk    hold   ff       13.8        0.0       0
   pclk           hold   ff        9.0        0.0       0
   == shift (setup at SS, hold at FF, ps; one corner a session)
   clock          check  corner       wns        tns failing
   pclk           setup  ss     3631.5        0.0       0
   scan_clk       setup  ss     3674.1        0.0       0
   pclk           hold   ff        9.0        0.0       0
   scan_clk       hold   ff        3.5        0.0       0

Worst setup +50.8 ps and hold +3.5 ps equal sign-off's. The first
version of the target (commit edbcdaa, as run first here) loaded both
corners in one session, as the final stage's own report does, and gave
setup +165.4 ps and hold -13.7 to -133.1 ps for the same database; the
final stage's ``reports/timing.rpt`` of 1.0 and 1.1 in this run gives
those figures too. That read mixes the corners' clock latencies and is
not the layout's timing; the target now reads one corner a session.

Route probe
-----------

To find why the route's passes differ from r21's, e176057's
``flow/eco_route.tcl`` (with its timing read) ran on a copy of this run's
repaired database, outside the build folder, with the same environment
as make gives the stage (12 router threads), after the run, from 00:17
to 00:35 UTC. Its route report, without the per-pin lines::

   scope: stale
   changed nets: 322
   wires removed: 115
   incremental global route overflow: 0
   cuts on pins away from the chosen access point: 2388, on 2383 pins of 1818 nets
   of which stripped: 2388, on 2383 pins of 1818 nets, whose wires are rebuilt
   other nets whose wires are rebuilt: 0
   router violations after iteration 0: 6682
   router violations after iteration 1: 1156
   router violations after iteration 2: 894
   router violations after iteration 3: 73
   router violations after iteration 4: 0

and its timing read at global route gave setup +145.3 ps and hold -19.8
ps, all as in runs r20 and r21. The same database, route set and router
thread count give r21's passes with the timing read and r23's without it.
The probe's database was not signed off and is not kept. Which call of the
read (Liberty and corners, the SDC, derates, wire RC, or
``estimate_parasitics -global_routing``) the router's result depends on
was not traced; a probe for each would take a route each.

Power and setup margin
----------------------

``make report-power`` on 1.1's sign-off folder: totals equal sign-off's
(45.569 mW); by group clock 6.177, sequential 3.889, combinational
5.751, macro 29.752 mW (r21: 6.178, 3.889, 5.751, 29.752). ``make
report-setup`` on 1.1, func at SS: 17,861 setup endpoints, none within 50
ps of failing, 122 within 100 ps (r21: 121); worst 50.8 ps
(``u_capture.hist[101]_reg`` to
``g_group[4].u_group.g_lag[5].u_lag.block_sum[5]_reg/D``); the enable of
``u_correct.u_pipe_gate`` 59.6 ps (r21 60.7, 1.0 105.4). 1.0's report
equals r21's.

Report tools used for this record
---------------------------------

``make -j3 sat-hold-shift sat-grt-hold sat-layout-image``, then ``make
sat-timing``, ``make report-power`` and ``make report-setup`` (for both
configurations) ran in the release clone after the run; only their own
stages ran. ``make sat-timing`` ran again with e45bed9's script and
Makefile rule copied into the clone. None of them changes a database or
a sign-off folder. ``make sat-grt-hold`` gave r21's figures (-19.8 ps at
global route on ``u_merge.inject_bits_q[0]_reg/SI``), which no stage of
the release makes any more. The picture is ``r23_layout.png``.

CI
--

A clean clone of d9f140b (this record's first commit; the code of 6ce525a
with e45bed9's report target), with an empty home, run alone after the
run, its report stages and the route probe (started at 00:41, load 0.01),
passed ``bash .ci/run`` in 828 s, under the 20-minute aim: synthesis 132
s, floorplan 25 s, global placement 420 s, placement 135 s, then the
checks on the placed database, the last ending at 828 s
(``check-floorplan-faults``); ``held-rules-faults`` passed 1 s after the
start. On run r21's machine the same steps took 1,601 s.
