Release run of 1.0 and 1.1
==========================

Run r18 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of
commit b63b7e1, with an empty build folder and an empty home, under ``env
-i`` with only ``PATH``, ``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``:
one uninterrupted call, from 10:05:59 to 13:21:42 UTC on 22 December
(3 hours 16 minutes), started in the first hour of its session. ``make
signoff`` exited 0. It built 1.0's layout, the saturation count ECO on it,
both sign-off runs, the own checks of both databases and the hand-off views
of 1.1. The commits after b63b7e1 add records and documents only.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bootes_acs_sat (not signed off): 28 passed; open: goals; not applicable: antenna, rebuilt, levels, faults, record
           fail nets_rerouted: 1890 (at most 400) [open: ...]

The one open item of 1.1 is the ``nets_rerouted`` goal, listed in
``signoff/pending`` before the run with its cause (*Saturation count ECO*,
section Routing). Every other check of 1.1 passed, among them ``frozen``
(7 of 7), ``equiv``, ``rtl``, ``gatesim`` on both netlists, ``coverage``,
``mutants``, ``drc``, ``lvs``, ``slack``, ``electrical`` and ``ir``. Own
checks: every one of 1.0 (15) and of 1.1 (13) passed. Hand-off views of
1.1: ``views check: 0 failures``, every model within 12.4 ps of flat
timing (tolerance 25 ps).

Stage times
-----------

1.0: synthesis 125 s, floorplan 23, global placement 404, placement 124,
tree 532, its repair 197, hold 92, global routing 481, hold in func and
shift 146, detailed routing 1,849 (peak 27.0 GB), the ECO of 1.0 2,012
(its router 19,285, 2,166, 1,141, 21, 1, 1, 0 violations, as in run r14),
fill 129, GDS 9. 1.1: patched synthesis 109 s, cones 406, edit 7, hold
repair 101, route 1,459 (peak 28.3 GB), fill 123, GDS 8. The sign-off
runs, own checks and hand-off views then took about 50 minutes.

The ECO
-------

Cones as in run r17: 10 changed registers, 28 fronts proved, 86 front
cells, 40 copied cells, 9 nets of 1.0 reused, 36 new registers. The edit
added 191 cells and removed none; the hold repair added one buffer in func
and none in shift. The route stage (``reports/route.rpt``)::

   changed nets: 307
   incremental global route overflow: 0
   pins with stale access: 2383, on nets whose wires are rebuilt: 1818
   other nets whose wires are rebuilt: 0
   router violations after iteration 0..6: 6666 1174 908 71 1 1 0

No ``DRT-1231``; the fallback to routing every net did not run. At global
route, at SS in func (``reports/timing_global_route.rpt``): design setup
+145.3 ps on global-route estimates; the paths through new cells end on
pclk registers with more than 1 ns to spare.

The probe script on this run's databases of 1.0 (``flow/route_probe.tcl``,
no routing): the routed database holds 2,415 pins with cut ends on 1,804
nets, 4 of them reachable by no stored access point; the final database
2,435 on 1,839 nets, 7 unreachable, ``u_merge.g_region[0].held_q[53]_reg/SI``
of run r15 among them.

Frozen figures (``frozen``, ``goals``):

.. list-table::
   :header-rows: 1

   * - figure
     - goal
     - r18
   * - ``cells_added``
     - 210
     - 192
   * - ``cells_removed``
     - 0
     - 0
   * - ``cells_moved``, ``cells_resized``
     - 0
     - 0, 0
   * - ``nets_rerouted``
     - 400
     - 1,890 (open, listed)

Before and after
----------------

Both columns are from this run: 1.0's sign-off and own checks on 1.0's
final database, 1.1's on the ECO's.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - standard cells routed (own check)
     - 80,609
     - 80,801
   * - cells without buffers and ties (sign-off ``size``)
     - 71,463
     - 72,703
   * - cell area (sign-off)
     - 11,253 um2
     - 11,280 um2
   * - setup, func SS
     - +51.3 ps
     - +50.9 ps
   * - setup, shift SS
     - +329.0 ps
     - +261.0 ps (into ``irq_status_q[4]``)
   * - hold, FF (func and shift)
     - +4.6 ps
     - +1.6 ps (``last_clip_count[2]`` to ``status_clip_count[2]``, new)
   * - skew at SS: clk_smp, clk_div2, clk_div4, pclk
     - 39.9, 54.9, 30.2, 8.5 ps
     - 39.7, 54.9, 30.1, 12.5 ps
   * - scan_clk skew in shift, SS
     - 77.2 ps
     - 77.7 ps
   * - crossing skew clk_smp to clk_div2, clk_div4, SS
     - 51.7, 19.9 ps
     - 52.3, 20.8 ps
   * - IR drop VDD, VSS
     - 1.89%, 1.64%
     - 1.89%, 1.64%
   * - power at TT, workload
     - 45.55 mW
     - 45.57 mW
   * - SLVT share, utilization
     - 13.09%, 47.56% placed
     - 13.07%, 51.06%
   * - scan chains 5, 6, 7
     - 1,105, 1,105, 565
     - 1,115, 1,121, 575, 0 mismatches

The new hold path of +1.6 ps at FF is the smallest margin of 1.1: the
repair's 10 ps margin on placement estimates did not reach it after
routing. It is met, and listed here as a weakness.

The picture ``r18_layout.png`` is the routed GDS of 1.1 from this run
(``flow/layout_image.py``). ``r18_crossing_skew.rpt`` is the hand-off
crossing skew report of 1.1, copied unedited.
