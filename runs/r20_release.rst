Release run of 1.1 with the route scopes and the 15 ps hold margin
=================================================================

Run r20 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit eba2e4f, with an empty build folder and an empty home, under ``env
-i`` with only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: one uninterrupted call, started at 23:42:33 UTC on 22
December, as the first work of its session, and ended at 06:30:09 UTC on 23
December (6 hours 48 minutes). ``make signoff`` exited 2 (``make: *** [Makefile:375: signoff] Error 1``). It built 1.0's
layout, the saturation count ECO on it, both sign-off runs, the own checks
of both databases and the hand-off views of 1.1. It is the first release
run with the ECO's route scopes (release setting ``SAT_ROUTE_SCOPE =
stale``, fallback ``all``), the hold repair margin of 15 ps for the new
paths, and the hold repair that stops on a path end it cannot read.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
           fail nets_rerouted: 1899 (at most 400) [open: ...]

The two sign-off runs gave the verdicts that the release asks for: 1.0
SIGNOFF PASS, and 1.1 SIGNOFF OPEN with ``goals:nets_rerouted`` (1,899
against 400) as its only open item, listed in ``signoff/pending`` before
the run. Every other check of 1.1 passed, among them ``frozen`` (7 of 7),
``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``, ``drc``,
``lvs``, ``slack``, ``electrical`` and ``ir``.

**The run failed all the same**: one own check of 1.0 failed, which
``signoff/pending`` does not list, so this run is not a release run of
1.1. From the make log::

   PASS  fourstate (144 s)
   FAIL  fourstate_faults (build/own_checks/fourstate_faults.log)
   ...
   own checks (1.0): FAIL

and from ``build/own_checks/fourstate_faults.log``::

   fourstate_faults: runs done in 532 s
   tvalid_reset: MISSED, the run broke: fourstate: FAIL: simulation timed out after 300 s
   ...
   fourstate_faults: FAIL (1 missed)

The planted copy ``tvalid_reset`` (the reset of ``out_valid_q`` taken
out) had not ended when the 300 s wall-clock limit of
``scripts/fourstate.sh`` stopped it: its log ends at 2,362 ns of
simulated time. The unchanged bench finishes at 2,270 ns; this copy runs
to 2,722 ns (its run in 1.1's own checks), because the stream check waits
its full 1,000 ns for a spectrum that an unknown ``m_axis_tvalid`` never
gives. The own checks of 1.0 run beside both
sign-off runs (``-j 8`` each) on 15 cores; the baseline took 146 s there,
35 s alone. The same copy in 1.1's own checks, after the sign-off runs,
ended in 139 s and was caught. The cause is a fixed wall-clock limit on a
loaded machine that routes about twice as slowly as run r18's, not a
weakness of the bench. Commit a1aeee7 raises the limit to 1,200 s (the
``time_out`` copy keeps its 10 s, so the refusal of a time-out stays
tested). A release run of 1.1 has to be made again from that commit.

Every other own check of 1.0 (14 of 15) and every own check of 1.1 (13
of 13, ``own checks (sat): every check passed or is listed as open``)
passed, and the hand-off views of 1.1 passed their check (``views check:
0 failures``; 40 model-to-flat comparisons, the largest 14.8 ps,
``m_axis_tready`` setup at SS, against 25).

Stage times
-----------

The machine of this run is the one of run r19. Its ratio to run r18's is
the sum of the stage times of 1.0 up to GDS, divided by r18's sum of the
same stages.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 12

   * - stage (make's ``done in`` lines)
     - r18 (s)
     - r20 (s)
     - ratio
   * - 1.0 synthesis
     - 125
     - 241
     - 1.93
   * - floorplan
     - 23
     - 50
     - 2.17
   * - global placement
     - 404
     - 926
     - 2.29
   * - placement
     - 124
     - 251
     - 2.02
   * - clock tree
     - 532
     - 992
     - 1.86
   * - its repair
     - 197
     - 345
     - 1.75
   * - hold
     - 92
     - 203
     - 2.21
   * - global routing
     - 481
     - 978
     - 2.03
   * - hold in func and shift
     - 146
     - 307
     - 2.10
   * - detailed routing (peak 27.3 GB)
     - 1,849
     - 3,707
     - 2.00
   * - the ECO stage of 1.0 (extraction, repair and route, extraction, report; route peak 29.4 GB)
     - 2,012
     - 3,867
     - 1.92
   * - fill and reports
     - 129
     - 251
     - 1.95
   * - GDS
     - 9
     - 16
     -
   * - **1.0 up to GDS**
     - **6,123**
     - **12,134**
     - **1.98**
   * - 1.1 patched synthesis
     - 109
     - 186
     - 1.71
   * - cones
     - 406
     - 445
     - 1.10
   * - edit
     - 7
     - 13
     -
   * - hold repair, func and shift
     - 101
     - 226
     - 2.24
   * - route (stale scope; peak 28.7 GB)
     - 1,459
     - 3,181
     - 2.18
   * - fill and reports
     - 123
     - 286
     - 2.33
   * - GDS
     - 8
     - 25
     -
   * - both sign-off runs, own checks, hand-off views
     - about 3,000
     - about 7,300 (the sign-off runs 2,900)
     - 2.4

The machine's ratio is 1.98 on 1.0's stages. 1.0 came out as in runs r14,
r18 and r19: after its ECO stage setup +51.29 ps at SS and hold +4.61 ps
at FF on the flow's extraction, and its ECO stage's router went through
19,285, 2,166, 1,141, 21, 1, 1 and 0 violations, as in run r18.

The ECO
-------

Cones as in runs r17 and r18 (10 endpoints that differ, 191 cells added
by the edit, none removed, 308 nets to route). The hold repair at the
15 ps margin found 15 path ends of changed nets within it in func, from
11.7 to 15.0 ps on placement estimates, and added 16 buffers, leaving
none; in shift it found none. New cells: 207; changed nets: 322. The
repair logs hold no ``STA-2204``.

The route stage (``reports/route.rpt``)::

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

The stale scope routed clean in its first try, in five passes (r18: seven,
6,666 to 0); the fallback did not run, and the log has no ``DRT-1231``.

Frozen figures
--------------

From the ``frozen`` and ``goals`` checks of 1.1 (the clock tree's
``frozen.except`` allows the 36 new flops):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r18
     - r20
   * - ``cells_added``
     - 210
     - 192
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
     - 1,890 (open, listed)
     - 1,899 (open, listed)

Before and after, like for like
-------------------------------

Each row sets the same kind of figure of the same kind of database side by
side, both from this run: the final database of 1.0 (after its ECO stage,
fill and reports) and the final database of 1.1 (after the ECO's route,
fill and reports). Sign-off figures are from ``signoff run`` on each; the
design check is ``scripts/check_design.tcl`` (own checks ``design_final``
and ``sat_design_final``).

.. list-table::
   :header-rows: 1
   :widths: 44 18 18 20

   * - figure, final database
     - 1.0
     - 1.1
     - from
   * - standard cells
     - 80,609
     - 80,816
     - design check; sign-off ``placed_cells`` the same
   * - standard cells without buffers (BUFx, HB) and ties
     - 71,907
     - 72,065
     - design check
   * - standard cell area
     - 11,253 um2
     - 11,281 um2
     - design check and sign-off
   * - utilization of the core (with taps)
     - 50.95% (51.30%)
     - 51.07% (51.42%)
     - design check
   * - signal wire length, vias
     - 416,474 um, 787,717
     - 420,584 um, 791,372
     - sign-off ``routing``
   * - setup, func SS
     - +51.3 ps
     - +51.0 ps
     - sign-off ``slack``
   * - setup, shift SS
     - +329.0 ps
     - +260.0 ps
     - sign-off ``slack``
   * - hold, FF (func and shift)
     - +4.6 ps (``u_bridge.table_live_q/SI``)
     - +4.0 ps (``u_regs.prdata[23]/SI``)
     - sign-off ``slack``
   * - clock skew, latency (worst of both modes and corners)
     - 86.9 ps, 307.1 ps
     - 87.3 ps, 307.9 ps
     - sign-off ``clocks``
   * - IR drop VDD
     - 1.89%
     - 1.89%
     - sign-off ``ir``
   * - power at TT, workload
     - 45.55 mW
     - 45.57 mW
     - sign-off ``power``
   * - timed endpoints, excepted endpoints
     - 42,924, 2,557
     - 43,104, 2,603
     - sign-off ``constrained``, ``exceptions``

Not like for like, and so kept apart: sign-off ``size`` (``synth_cells``
75,061 and 76,416, ``logic_cells`` 71,463 and 72,703) counts
``files.synth``, which for 1.0 is its own synthesis and for 1.1 the
synthesis of the patched copy; two syntheses of different RTL differ by
more than the patch, which added 207 cells to the layout.

1.1's worst hold, +4.0 ps at FF, is on paths of 1.0 whose nets the ECO
did not change: ``u_regs.prdata[26]`` to ``u_regs.prdata[23]/SI`` (+9.9 ps
in 1.0) and ``u_merge.sec_count[14]`` to ``u_bridge.table_live_q/SI``
(+4.6 ps in 1.0, its worst). It is met, but 0.6 ps below 1.0's worst.
The ECO's route rebuilt the wires of 1,818 nets of 1.0 (the stale scope)
and placed 207 cells among them; which of these changes moved the two
paths was not traced. This is listed as a weakness.

The new paths' hold, placed and routed
-------------------------------------

``make sat-hold-shift``, run in the release clone after the run on its
databases (the repaired database with the repair's placement estimates,
the final database with the flow's extraction), at FF: 125 path ends on
changed nets in func and 522 in shift, every one read. The eight lowest
routed, in func (shift gives the same paths and figures), with the
report's last lines::

   mode   path end                                                        placed    routed   shift  (ps, hold at ff)
   func   u_bridge.status_clip_count[5]_reg/SI                             18.69      9.39    9.30
   func   u_bridge.status_clip_count[2]_reg/D                              22.39     13.37    9.02
   func   u_regs.clip_count_q[1]_reg/SI                                    19.60     13.70    5.90
   func   u_correct.clip_count_q[6]_reg/SI                                 15.39     15.09    0.30
   func   u_correct.clip_count_q[7]_reg/SI                                 27.21     15.32   11.89
   func   u_correct.difference_gain_q[0]_reg/SI                            16.12     15.36    0.76
   func   u_bridge.status_clip_count[4]_reg/SI                             15.50     15.54   -0.04
   func   u_correct.clip_count_q[5]_reg/SI                                 17.82     16.81    1.01
      ...
   largest shift within 40 ps: 12.52 ps (func, u_bridge.status_clip_count[4]_reg/D)
   margin called for: 4.6 + 12.52, rounded up: 18 ps
   margin in use: 15 ps, which does not cover it

Every new path ends at or above 1.0's worst routed hold of +4.6 ps: the
lowest is ``u_bridge.status_clip_count[5]_reg/SI`` at +9.39 ps, and
sign-off's FF timing gives the same figures (+9.39, +13.37 and +13.70 ps
for the three lowest). The largest shift, 12.52 ps on
``u_bridge.status_clip_count[4]_reg/D`` (36.44 to 23.92 ps), is larger
than r18's 10.4 ps, so by the report's rule (floor plus the largest
shift) the margin would be 18 ps; at 15 ps no new path came near the
floor, because the paths that shifted most started well above the margin.
No second repair loop was run. 1.1's worst hold (+4.0 ps) is on paths of
1.0, above.

The route stage's hold read at global route
-------------------------------------------

The ECO's route stage reads timing at the slow corner in func on
global-route estimates before detailed routing
(``reports/timing_global_route.rpt``)::

   design, setup (ps): worst slack max 145.3
   design, hold at the slow corner (ps): worst slack min -19.8

as in run r19, while sign-off at SS gives hold +17.6 ps. ``flow/eco_grt_hold.tcl``
(``make sat-grt-hold``; here run by hand on this run's repaired database,
``build/bootes_acs_sat/repair/bootes_acs.odb``, with the settings of
``flow/config.mk``) repeats the stage's read and names the path:
``u_readout.tbl_rdata[11]_reg/QN`` to ``u_merge.inject_bits_q[0]_reg/SI``,
a scan path of 1.0 that no change touched, in clk_div2:

.. list-table::
   :header-rows: 1

   * - parasitics
     - hold at SS
     - load of ``tbl_rdata[11]/QN``
     - load of ``clkbuf_1_1__f_clk_div2_regs/Y``
   * - global-route estimates (the stage's read)
     - -19.8 ps
     - 0.89 fF
     - 29.3 fF
   * - placement estimates
     - +74.5 ps
     - 16.0 fF
     - 51.3 fF
   * - flow extraction of the kept wires
     - +94.9 ps
     - 19.7 fF
     - 45.6 fF
   * - sign-off (1.1, extraction of the final layout)
     - +95.4 ps
     -
     -

The stage's session holds global routes only for the nets that it made
again (``GRT-0014 Routed nets: 322``), so ``estimate_parasitics
-global_routing`` gives wires to those nets alone; every other net is
timed with its pins' load and no wire. The launching flop then drives
0.89 fF instead of about 20 fF and its data arrives some 115 ps early,
more than the capture clock loses. The -19.8 ps, and the +145.3 ps of
setup beside it, are artefacts of that read, not of the layout. A read
that keeps the extracted wires of the other nets would be the fix; it is
not made here, since the stage's report is no check.

Power at TT, by group and unit
------------------------------

``make report-power`` (``scripts/report_power_split.py``) on this run's
sign-off folder of 1.1 (``power/instances.tsv``, ``power/clocks.log``), on
the workload run at TT; its totals equal sign-off's figures. Macro power
includes the configuration's ``[power.macro_mw]`` of the locked limits
(1.5 mW per register file, 0.4 mW for the table SRAM), which sign-off adds
to the total only, as the SRAMs have typical Liberty without usable power:

.. code-block:: text

   by group (mW)
   group             internal  switching   leakage  configured     total   share
   clock                4.016      2.145     0.017       0.000     6.178   13.6%
   sequential           3.548      0.318     0.023       0.000     3.889    8.5%
   combinational        2.629      2.954     0.167       0.000     5.751   12.6%
   macro               16.176      0.016     1.160      12.400    29.752   65.3%
   all                 26.369      5.432     1.368      12.400    45.569

By unit, the first level of the instance name; clock-tree, repair and
port buffers that the flow added carry no unit:

.. code-block:: text

   by unit (mW): total, and its clock, sequential, combinational and macro parts
   unit                                    total    clock      seq     comb    macro  leakage
   u_merge                                28.027    0.012    0.217    0.253   27.545    1.063
   top level (cells the flow added)        7.232    6.134    0.004    1.094    0.000    0.021
   g_group[*] (lag groups)                 5.607    0.022    1.464    4.120    0.000    0.114
   u_readout                               2.227    0.001    0.013    0.006    2.207    0.130
   u_capture                               1.658    0.000    1.497    0.161    0.000    0.003
   u_bridge                                0.361    0.000    0.355    0.006    0.000    0.007
   u_dump_ctrl                             0.166    0.000    0.157    0.010    0.000    0.002
   u_correct                               0.141    0.001    0.065    0.075    0.000    0.022
   u_regs                                  0.082    0.000    0.073    0.009    0.000    0.006
   u_clkgen                                0.069    0.008    0.044    0.017    0.000    0.000

Setup endpoints near failing, func at SS
----------------------------------------

``make report-setup`` (``scripts/report_setup_margin.py``) on this run's
sign-off folder of 1.1 (``timing/func/SS/sta.tsv`` and ``setup.rpt``).
An endpoint takes the clock of its register's clock pin (the report's
``sink`` lines) or of its output delay; clock-gate enables and SRAM pins
have no such line, so the report gives no clock for them and they have
rows of their own. Counts are of endpoints whose worst setup slack is
below each bound. 1.1:

.. code-block:: text

   # setup endpoints within 25, 50, 100 ps of failing, func at SS,
   # 17861 setup endpoints (roles latch setup, output setup, setup); other max-side roles: none
   
   capture clock                                  endpoints   < 25 ps   < 50 ps  < 100 ps  worst ps
   pclk                                                1566         0         0         0     573.6
   clk_smp                                             9520         0         0       117      51.0
   clk_div2                                            2678         0         0         0     125.4
   clk_div4                                            3442         0         0         2      81.9
   m_axis_aclk                                           67         0         0         0    1561.2
   (SRAM pins: no clock in the report)                  537         0         0         0     240.4
   (clock-gate enables: no clock in the report)          51         0         0         2      60.7
   all                                                17861         0         0       121      51.0
   
   worst endpoint of each row (sta.tsv)
     pclk: 573.6 ps, u_bridge.smp_link_reset_reg/QN to u_regs.u_smp_reset_sync.u_sync.stage1_q_reg/D
     clk_smp: 51.0 ps, u_capture.hist[101]_reg/QN to g_group[4].u_group.g_lag[5].u_lag.block_sum[5]_reg/D
     clk_div2: 125.4 ps, scan_chain4_lockup1/Q to u_merge.g_region[0].held_q[104]_reg/SI
     clk_div4: 81.9 ps, scan_in[6] to u_correct.norm_high_q[19]_reg/SI
     m_axis_aclk: 1561.2 ps, u_correct.m_axis_tdata[36]_reg/QN to m_axis_tdata[36]
     (SRAM pins: no clock in the report): 240.4 ps, u_clkgen.rst_sample[2]_reg/QN to u_merge.g_bank[1].u_bank.u_macro/wen_in
     (clock-gate enables: no clock in the report): 60.7 ps, u_clkgen.rst_sample[4]_reg/QN to u_correct.u_pipe_gate.u_cell/ENA
   
   worst path of each path group (setup.rpt; a group is the capture clock, or 'path delay' for set_max_delay)
     path delay: 492.3 ps, u_regs.cfg_held_arm_reg to u_bridge.inj_bit0[5]_reg
     clk_div2: 117.9 ps, u_clkgen.rst_sample[2]_reg to u_merge.u_count_gate.u_cell
     clk_div4: 60.7 ps, u_clkgen.rst_sample[4]_reg to u_correct.u_pipe_gate.u_cell
     clk_smp: 51.0 ps, u_capture.hist[101]_reg to g_group[4].u_group.g_lag[5].u_lag.block_sum[5]_reg
     m_axis_aclk: 1561.2 ps, u_correct.m_axis_tdata[36]_reg to m_axis_tdata[36]
     pclk: 4014.7 ps, paddr[7] to u_regs.prdata[2]_reg

The pclk row's worst endpoint is a ``set_max_delay``
crossing (group ``path delay``); the pclk group's own worst path has 4 ns.
In 1.1 the enable of ``u_correct.u_pipe_gate`` from
``u_clkgen.rst_sample[4]``, whose fan-out the ECO's new registers load,
fell from 105.4 ps in 1.0 to 60.7 ps. The same report on 1.0's sign-off
folder, for comparison:

.. code-block:: text

   capture clock                                  endpoints   < 25 ps   < 50 ps  < 100 ps  worst ps
   pclk                                                1537         0         0         0     573.5
   clk_smp                                             9520         0         0       117      51.3
   clk_div2                                            2678         0         0         0     125.8
   clk_div4                                            3390         0         0         1      81.8
   m_axis_aclk                                           67         0         0         0    1561.7
   (SRAM pins: no clock in the report)                  537         0         0         0     239.8
   (clock-gate enables: no clock in the report)          51         0         0         0     105.4
   all                                                17780         0         0       118      51.3

Report tools used for this record
---------------------------------

``flow/eco_grt_hold.tcl`` (``make sat-grt-hold``), ``scripts/
report_power_split.py`` (``make report-power``) and ``scripts/
report_setup_margin.py`` (``make report-setup``) were written after the
run started and read its databases and sign-off folders only; the last two
stop on a line they cannot read or, for power, on totals that differ from
sign-off's, and each was seen to stop on a cut-down input. The picture
``r20_layout.png`` is ``make sat-layout-image`` on this run's GDS of 1.1,
run in the release clone after the run.

CI
--

A clean clone of commit 4aadc6d (the last commit with code; the later
ones change records and documents) passed ``bash .ci/run`` in 2,026 s,
with an empty home, while the tail of this run (the hand-off views),
``make sat-hold-shift`` and the layout picture ran beside it. That is over
the 20-minute aim. Where the time went: synthesis 275 s, floorplan 50 s,
global placement 1,062 s, placement 390 s, and the checks on the placed
database, which ended 1,783 to 2,026 s after the start; the bench, the
1.1 copy's bench and RTL checks, the four-state run (161 s) and its faults
(527 s, under the new 1,200 s limit) ended beside synthesis and placement.
The machine is about twice as slow as run r18's, where CI took 791 s.

A clean clone of 453010e, run alone afterwards, passed in 2,063 s:
synthesis 375 s, floorplan 58 s, global placement 1,123 s, placement
311 s, then the checks on the placed database; the four-state faults
ended at 625 s. Also over the aim; global placement is most of it.
