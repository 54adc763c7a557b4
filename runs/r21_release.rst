Release run of 1.1 from e176057
===============================

Run r21 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit e176057, with an empty build folder and an empty home, under ``env
-i`` with only ``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT`` and
``PYTHON_EXE``: one uninterrupted call, started at 07:54:01 UTC on 23
December, as the first work of its session, and ended at 14:08:40 UTC
(6 hours 14 minutes). ``make signoff`` exited 0. It built 1.0's layout,
the saturation count ECO on it, both sign-off runs, the own checks of both
databases and the hand-off views of 1.1. Its flow and ECO stages are those
of run r20 (commit eba2e4f); the commits since then raise the four-state
runs' wall-clock limit from 300 to 1,200 s (a1aeee7), the cause of r20's
failure, and add report scripts that no stage of ``make signoff`` runs.

Verdicts
--------

From the make log (the last lines of both sign-off runs)::

   SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
           fail nets_rerouted: 1899 (at most 400) [open: ...]
   own checks (1.0): every check passed or is listed as open
   own checks (sat): every check passed or is listed as open
   views check: 0 failures

The run gave what the release asks for, and nothing failed:

- ``bootes_acs`` (1.0, rebuilt from its locked files): SIGNOFF PASS, 28
  checks, as in runs r14, r18 and r20.
- ``bootes_acs_sat`` (1.1): SIGNOFF OPEN, with ``goals:nets_rerouted``
  (1,899 against 400), listed in ``signoff/pending`` before the run, as
  its only open item. Every other check passed, among them ``frozen`` (7
  of 7), ``equiv``, ``rtl``, ``gatesim``, ``coverage``, ``mutants``,
  ``drc``, ``lvs``, ``slack``, ``electrical`` and ``ir``. 1.1 is not
  signed off PASS while that row is open.
- Cells added 207 (goal 210); none removed, moved or resized.
- Own checks: 15 of 15 of 1.0 passed, ``fourstate_faults`` among them
  (``fourstate_faults: PASS (16 of 16 caught)``, under the 1,200 s limit,
  beside both sign-off runs); 13 of 13 of 1.1 passed.
- The hand-off views of 1.1 passed their check: 40 comparisons (30 of the
  models against flat timing, 10 of the integration constraints against
  sign-off's), the largest 14.8 ps (``m_axis_tready`` setup at SS, model
  218.4 ps against flat 233.2 ps), against a tolerance of 25 ps.
- The new paths' hold after routing: every one at or above 1.0's worst
  (+4.6 ps); the lowest is +9.39 ps (below).

Every figure that can be set beside run r20's is the same: the ECO
route's lines, ``runs/signoff.csv`` (``--record`` rewrote both
configurations' rows with the same values, so the file did not change),
every sign-off figure in the tables below and the picture
(``r21_layout.png``, byte for byte r20's). r20's databases were not kept,
so the two layouts were not compared shape by shape. The
flow runs every tool on a fixed thread count, and the commits from
eba2e4f to e176057 change no RTL, constraint, patch or flow stage script:
they add report targets and scripts, raise the four-state limit, reword
the pending reason and write records.

Stage times
-----------

The machine is the one of runs r19 and r20. Its ratio to run r18's is the
sum of the stage times of 1.0 up to GDS divided by r18's sum of the same
stages; make's ``done in`` lines. Peak memory is the router's
``DRT-0267`` peak.

.. list-table::
   :header-rows: 1
   :widths: 46 12 12 12 10

   * - stage
     - r18 (s)
     - r20 (s)
     - r21 (s)
     - r21 / r18
   * - 1.0 synthesis
     - 125
     - 241
     - 263
     - 2.10
   * - floorplan
     - 23
     - 50
     - 54
     - 2.35
   * - global placement
     - 404
     - 926
     - 911
     - 2.25
   * - placement
     - 124
     - 251
     - 251
     - 2.02
   * - clock tree
     - 532
     - 992
     - 1,286
     - 2.42
   * - its repair
     - 197
     - 345
     - 426
     - 2.16
   * - hold
     - 92
     - 203
     - 216
     - 2.35
   * - global routing
     - 481
     - 978
     - 1,005
     - 2.09
   * - hold in func and shift
     - 146
     - 307
     - 246
     - 1.68
   * - detailed routing (r21 peak 26.9 GB)
     - 1,849
     - 3,707
     - 3,363
     - 1.82
   * - the ECO stage of 1.0 (extraction 113, repair and route 3,231,
       extraction 114, report 84; route peak 29.3 GB)
     - 2,012
     - 3,867
     - 3,542
     - 1.76
   * - fill and reports
     - 129
     - 251
     - 262
     - 2.03
   * - GDS
     - 9
     - 16
     - 18
     -
   * - **1.0 up to GDS**
     - **6,123**
     - **12,134**
     - **11,843**
     - **1.93**
   * - 1.1 patched synthesis
     - 109
     - 186
     - 212
     - 1.94
   * - cones
     - 406
     - 445
     - 443
     - 1.09
   * - edit
     - 7
     - 13
     - 12
     -
   * - hold repair, func and shift
     - 101
     - 226
     - 185
     - 1.83
   * - route (stale scope; r21 peak 28.3 GB)
     - 1,459
     - 3,181
     - 2,440
     - 1.67
   * - fill and reports
     - 123
     - 286
     - 224
     - 1.82
   * - GDS
     - 8
     - 25
     - 20
     -
   * - both sign-off runs, own checks, hand-off views
     - about 3,000
     - about 7,300
     - about 7,080 (the sign-off runs 2,249 and 2,267)
     -

The machine's ratio is 1.93 on 1.0's stages (r20: 1.98). The clock tree
took 1,286 s against r20's 992 on the same inputs, and the routers ran
faster than in r20. Beside this run, nothing ran but reads of its logs
and, after both sign-off runs had ended, the two report scripts below
(seconds each); the cause of the spread was not looked into. 1.0's
ECO stage routed through 19,285, 2,166, 1,141, 21, 1, 1 and 0 violations,
as in runs r18 and r20.

The ECO
-------

As in run r20: 10 endpoints that differ, 191 cells added by the edit, none
removed. The hold repair at the 15 ps margin found 15 path ends of changed
nets within it in func and added 16 buffers (``RSZ-0032 Inserted 16 hold
buffers``), leaving none; in shift it found none. Changed nets: 322. The
repair logs hold no ``STA-2204``.

The route stage (``reports/route.rpt``, without its per-pin lines)::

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

The stale scope routed clean in its first try, in five passes, line for
line as in run r20; the fallback did not run and the log has no
``DRT-1231``.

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
     - r21
   * - ``cells_added``
     - 210
     - 192
     - 207
     - 207
   * - ``cells_removed``
     - 0
     - 0
     - 0
     - 0
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - ``nets_rerouted``
     - 400
     - 1,890 (open, listed)
     - 1,899 (open, listed)
     - 1,899 (open, listed)

Before and after, like for like
-------------------------------

Each row sets the same kind of figure of the same kind of database side by
side, both from this run: the final database of 1.0 (after its ECO stage,
fill and reports) and the final database of 1.1 (after the ECO's route,
fill and reports). Sign-off figures are from ``signoff run`` on each
(``report.json``); the design check is ``scripts/check_design.tcl`` (own
checks ``design_final`` and ``sat_design_final``). Every figure equals
run r20's, and ``--record`` wrote the same 16 figures per configuration
into ``runs/signoff.csv`` as r20 did (the file did not change).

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
     - +4.6 ps
     - +4.0 ps
     - sign-off ``slack``
   * - hold, SS (func)
     - +17.6 ps
     - +17.6 ps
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

1.1's worst hold, +4.0 ps at FF, is on paths of 1.0 whose nets the ECO did
not change (``u_regs.prdata[23]/SI`` and ``u_bridge.table_live_q/SI``, as
in run r20); it is met, 0.6 ps below 1.0's worst, and stays listed as a
weakness whose cause was not traced.

The new paths' hold, placed and routed
--------------------------------------

``make sat-hold-shift``, run in the release clone after the run on its
databases (the repaired database with the repair's placement estimates,
the final database with the flow's extraction), at FF: 125 path ends on changed nets in func and 522 in shift, every one
read; make reran only this report's stage. The eight lowest routed path ends, in func (shift
gives the same paths and figures), with the report's last lines::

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
lowest is ``u_bridge.status_clip_count[5]_reg/SI`` at +9.39 ps, as in run
r20, line for line. The largest placement-to-route shift is 12.52 ps
(``u_bridge.status_clip_count[4]_reg/D``), so the report's rule (floor
plus the largest shift) would ask for an 18 ps margin against the 15 ps in
use; no new path came near the floor, because the paths that shifted most
started well above the margin. No second repair loop was run.


The route stage's hold read at global route
-------------------------------------------

The ECO's route stage reads timing at the slow corner in func on
global-route estimates before detailed routing
(``reports/timing_global_route.rpt`` of this run)::

   design, setup (ps): worst slack max 145.3
   design, hold at the slow corner (ps): worst slack min -19.8

``make sat-grt-hold`` (``flow/eco_grt_hold.tcl``), run in the release
clone after the run on its repaired database, repeats that read and names
the path: ``u_readout.tbl_rdata[11]_reg/QN`` to
``u_merge.inject_bits_q[0]_reg/SI``, a scan path of 1.0 in clk_div2 that
no change touched. The same path on other parasitics, from the same
report, and sign-off's figure from its ``timing/func/SS/sta.tsv``:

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

Why they differ: the stage's session holds global routes only for the
nets that it routes again (``GRT-0014``, the 322 changed nets), so
``estimate_parasitics -global_routing`` gives wires to those nets alone,
and every other net is timed with its pins' load and no wire. The
launching flop then drives 0.89 fF instead of about 20 fF, its data
arrives some 115 ps early, more than the capture clock loses. The -19.8 ps, and the +145.3 ps of setup beside it, come
from that read and not from the layout; the figures equal run r20's.


Power at TT, by group and unit
------------------------------

``make report-power`` (``scripts/report_power_split.py``) on this run's
sign-off folder of 1.1 (``power/instances.tsv``, ``power/clocks.log``), on
the workload run at TT, run in the release clone after both sign-off runs
had ended; its totals equal sign-off's figures (the script stops when they
do not). Macro power includes the configuration's ``[power.macro_mw]`` of
the locked limits (1.5 mW per register file, 0.4 mW for the table SRAM),
which sign-off adds to the total only, as the SRAMs have typical Liberty
without usable power. The figures are those of run r20 to the last digit:

.. code-block:: text

   by group (mW)
   group             internal  switching   leakage  configured     total   share
   clock                4.016      2.145     0.017       0.000     6.178   13.6%
   sequential           3.548      0.318     0.023       0.000     3.889    8.5%
   combinational        2.629      2.954     0.167       0.000     5.751   12.6%
   macro               16.176      0.016     1.160      12.400    29.752   65.3%
   all                 26.369      5.432     1.368      12.400    45.569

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

Clock-tree, repair and port buffers that the flow added carry no unit and
are counted as the top level.

Setup endpoints near failing, func at SS
----------------------------------------

``make report-setup`` (``scripts/report_setup_margin.py``) on this run's
sign-off folder of 1.1 (``timing/func/SS/sta.tsv`` and ``setup.rpt``).
An endpoint takes the clock of its register's clock pin (the report's
``sink`` lines) or of its output delay; clock-gate enables and SRAM pins
have no such line, so the report gives no clock for them and they have
rows of their own. Counts are of endpoints whose worst setup slack is
below each bound. 1.1 (the same as in run r20):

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

The pclk row's worst endpoint is a ``set_max_delay`` crossing (group
``path delay``); the pclk group's own worst path has 4 ns. The enable of
``u_correct.u_pipe_gate`` from ``u_clkgen.rst_sample[4]``, whose fan-out
the ECO's new registers load, has 60.7 ps in 1.1 against 105.4 ps in 1.0.
The same report on 1.0's sign-off folder of this run
(``make report-setup REPORT_RUN=bootes_acs``):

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

``make sat-hold-shift``, ``make sat-grt-hold`` and ``make
sat-layout-image`` ran in the release clone after the run (one make,
three jobs; only their own stages ran); ``make report-power`` and ``make
report-setup`` (for both configurations) read the sign-off folders after
both sign-off runs had ended. None of them changes a database or a
sign-off folder.

CI
--

A clean clone of e176057 (the code of this run; the later commits change
records and documents only), with an empty home, run alone after this
run and its report stages (started at 14:16, load 1.33), passed ``bash
.ci/run`` in 1,601 s. That is over the 20-minute aim. Where the time went,
from its step lines: synthesis 232 s, floorplan 47 s, global placement
910 s, placement 240 s; then the checks on the placed database, which
ended 1,433 to 1,601 s after the start (the sign-off run ``--early``
at 1,554 s, the flow's placed check 168 s, ``ci-place`` at 1,598 s). The
bench, the 1.1 copy's bench and RTL checks and the four-state run and its
faults ended beside synthesis and placement (the last of them at 338 s).
Global placement is 57% of it. The CI run made when e176057 landed, on
this machine, had passed in 1,646 s (its step times were not seen).
