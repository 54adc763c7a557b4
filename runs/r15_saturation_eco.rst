Saturation count ECO: first build
=================================

Run r15 is the first build of release 1.1's ECO on the final database of
release 1.0, in the development build folder, stage by stage from
``make sat-src`` to ``make sat-gds``, then the sign-off run of
``signoff/bootes_acs_sat.toml``, the own checks of 1.1 and the hand-off
views. The final database of 1.0 is run r14's, whose design files are those
of 1.0 (the stages of 1.0 found their inputs unchanged and did not run).
Times are UTC on 22 December.

Cones
-----

The patched RTL synthesized to 76,238 cells with 8,336 flops, the 8,300 of
1.0 under the same names and 36 new ones. The cone stage compared 9,383
register, macro and output inputs of the two netlists.

.. code-block:: text

   random patterns: 262144
   endpoints compared: 9383
   endpoints that differ under random values: 10
   endpoints of the changed units proved equal: 2290
   endpoints equal under random values whose proof ran out of time: 168
   nets of the routed design reused after proof: 500, refuted: 1
   endpoints changed: 10
   registers added: 36
   cells in the copied cones: 842

The ten changed registers are ``u_regs.irq_q``, ``prdata_q[7:0]`` and
``pslverr_q``, as the RTL plan expected. The 168 registers whose proof ran
out of time (40 s a batch, down to batches of eight) are the multiplier
stages of ``acs_correct``, which synthesis restructured. They are taken as
unchanged on the strength of the random values, and the sign-off
equivalence check proves them (below). One net that matched a net of 1.0
over every random value was refuted by the proof and copied instead.

The first cone stage took every register of a changed unit into one proof,
which did not end in 20 minutes. The proofs now run in batches of 64, six
side by side, halved when they run out of time. An earlier cut of the cones
at nets matched by random values alone, without a proof, had reused 407
nets.

Edit and hold
-------------

.. code-block:: text

   cells added 878, removed 189, nets to route 1902

The dead-gate sweep first removed every cell of 1.0 that drove nothing,
which took the tree's 528 dummy loads and 15 delay buffers with it. It now
walks back only from the nets that the changed registers left. The
database keeps brackets inside names escaped, so the edit list's names are
escaped before they are looked up. The new flops went into chains 5 (10
flops), 6 (16) and 7 (10). The hold repair at FF found one new path within
its 10 ps margin in func (``u_correct.clip_count_q[1]_reg/SI``, 6.9 ps) and
added one buffer, and none in shift.

Routing
-------

A fresh session's incremental global route rerouted none of the changed
nets: a pin taken off and put back does not mark a net, and only nets made
in the session count. Each changed net is now made again under its own
name, which the incremental route then routes (1,901 nets, no overflow).

Routed so, the router left the changed nets' wires among the kept wires of
1.0 with 4,704 violations after its first pass and 1,197 after its second,
and stopped in the third (``route/route.log``)::

  [ERROR DRT-1231] Pin u_merge.g_region\[0\].held_q\[53\]_reg/SI does not have access point

No change touched that register or its nets, and no new cell stood within
several microns of it. The stage's retry took the wires off the nets of
every cell within 3 um of it (282 nets) and routed again, and the third
pass stopped on the same pin. Each attempt took about 25 minutes to reach
that pass, so the run went on with every wire routed again from its guides,
as the ECO stage of 1.0 does (``SAT_ROUTE_SCOPE = all`` in
``flow/config.mk``). The first try had also placed the new cells abutting
cells of 1.0; they now keep a free site on either side, which did not
change the router's first pass (4,704 violations both times).

.. code-block:: text

   changed nets: 1901
   other nets whose wires are rebuilt: 79365
   router violations after iteration 0: 20027
   router violations after iteration 1: 2436
   router violations after iteration 2: 1369
   router violations after iteration 3: 41
   router violations after iteration 4: 3
   router violations after iteration 5: 2
   router violations after iteration 6: 2
   router violations after iteration 7: 0

The routing took 2,140 s at 12 threads, beside a CI run of the project.
The requirement that only the changed nets are routed again is therefore
not met in this run; the cause of the router's stop is not known.

First sign-off
--------------

The sign-off run of ``signoff/bootes_acs_sat.toml`` on that layout
(``-j 7 --record``) ended SIGNOFF FAIL with 24 checks passing, among them
``frozen`` (7 of 7), ``equiv``, ``rtl``, ``crossings``, ``lvs``, ``drc``,
``clocks``, ``ir`` (1.89%) and ``goals``::

  FAIL  slack        35 of 36 items passed, 214 s
        fail setup/func/SS: -0.043946 ns (at least 0), u_clkgen.rst_sample[4]_reg/QN to u_correct.u_count_gate.u_cell/ENA; 2 of 17248 endpoints miss, by 0.04989 ns in all
  FAIL  electrical   11 of 13 items passed, 197 s
        fail slew/func/SS: 17 pins over; worst u_correct.norm_offset_q[6]_reg/SI 0.3382 ns (at most 0.32), u_bridge._3631_/B1 0.334 ns (at most 0.32)

Both misses are on nets of 1.0 that the cones read. The reset register's
path into the correction's count gate runs through ``u_correct._5926_``,
which now drove the copied cones too (148 ps for its nine loads), and the
scan input's net is a register output that had gained loads. The placement
estimates of the repair stage had shown no slew miss. The fix gives the
new loads of every net of 1.0 a buffer of their own (882 buffers), so that
the released paths keep their load. A setup and slew repair of the changed
nets was tried first and stopped at once, because the repair cannot put a
buffer ahead of a held cell's pin (RSZ-3006), and the hold repair stopped
the same way once the isolating buffers were in (RSZ-3009), so it now holds
the unchanged nets but not the cells, and fails if a cell of 1.0 changes
its master.

``gatesim``, ``coverage`` and ``mutants`` failed for a cause outside the
design: ``make`` copied the patched sources again while the run read them
(``no case file build/bootes_acs_sat/src/tests/cases/dr4.hex``), because a
stage's inputs had changed in the development folder. The own checks of
1.1 and the hand-off views, started beside the run, were stopped for the
same reason: their targets name the ECO's database as a prerequisite, so
each ``make`` call would have rebuilt the chain. In ``make signoff`` they
start only after the whole build.

Frozen figures of that layout:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - ``cells_added``
     - 879
   * - ``cells_removed``
     - 189
   * - ``cells_moved``, ``cells_resized``
     - 0
   * - ``nets_rerouted``
     - 36,174 (every wire was routed again)

Second build
------------

With the isolating buffers the edit stage added 1,758 cells (842 of the
cones, 36 registers, 880 buffers) and removed the same 189 gates, and 2,782
nets changed. The hold repair added 5 buffers in func and none in shift.
Every wire was routed again, and the router needed 28 passes against 8 in
the first build (1 hour 18 minutes at 12 threads, beside the own checks'
and a CI run's load at times)::

  22679 4494 3412 925 613 429 387 369 279 197 115 95 64 41 26 21 21 21 13 9 8 4 4 4 4 4 4 0

The route stage's whole global route, put in to give the changed nets'
guides the demand of every net, routed only the nets without wires (879 in
the first build), so it gave no such demand, and it left its congestion
report in the project's root under the name of the next command; it is
still in the stage and is to be taken out.

Second sign-off
---------------

``signoff run signoff/bootes_acs_sat.toml -j 8`` on the second build: every
check passed (``bench``, ``gatesim``, ``coverage``, ``mutants``, ``equiv``,
``frozen``, ``crossings``, ``clocks``, ``drc``, ``lvs``, ``routing``,
``ir``, ``power`` among them) except ``slack`` and ``electrical``, and those
only on the three rows that ``signoff/pending`` still held for the first
build's misses::

  fail pending/setup/func/SS: nothing fails under the pending row bootes_acs_sat:slack:setup/func/SS: remove the row
  fail pending/slew/func/SS: nothing fails under the pending row bootes_acs_sat:electrical:slew/func/SS: remove the row

The rows are removed. Worst slack from the run's timing reports:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup FF
     - hold SS
     - hold FF
   * - func
     - +40.6 ps
     - +174.0
     - +18.5
     - +5.4
   * - shift
     - +229.6
     - +514.4
     - +22.1
     - +5.4

The worst setup path is new (``u_clkgen.rst_sample[5]_reg`` into
``u_bridge.status_clip_count[2]_reg``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r14)
     - ECO, second build (r15)
   * - flops
     - 8,300
     - 8,336
   * - setup, func SS
     - +51.3 ps
     - +40.6 ps
   * - hold, FF
     - +4.6 ps
     - +5.4 ps
   * - clk_smp, clk_div2, clk_div4 insertion, SS
     - 329.8, 367.1, 326.5 ps
     - 329.7, 368.0, 329.1 ps
   * - skew clk_smp, clk_div2, clk_div4, pclk, SS
     - 39.9, 54.9, 30.2, 8.5 ps
     - 39.8, 55.0, 32.1, 8.9 ps
   * - scan_clk skew, shift SS
     - 77.2 ps
     - 78.2 ps
   * - SLVT share
     - 13.09%
     - 12.92%
   * - IR drop, VDD
     - 1.89%
     - 1.89%
   * - power at TT, workload run
     - 45.6 mW
     - 45.6 mW

The run's ``record`` check failed as well, because ``runs/signoff.csv``
has no row for ``bootes_acs_sat`` yet (it is written by a run with
``--record``, which this development run was not). Its frozen figures:
1,763 cells added, 189 removed, 0 moved, 0 resized, 37,020 nets rerouted.
The RTL comparison rests 116 of 26,449 compare points on random cycles.

Every own check of 1.1 (``scripts/own_checks.sh sat``) passed: on the RTL
of the copy the four-state run and its faults, the correction unit and its
faults and the latency (5 cycles); on the second build's database the
clocks in both modes at SS and FF, the SLVT share (12.92%), the
utilization of the placed ECO (51.57%), and the scan shift through all
eight chains with the ECO's chain report and its bad-input test. The
hand-off views of 1.1 were not made in this run.
