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
Every wire was routed again; the router needed more passes than in the
first build (22,679 violations after the first pass, 4,494 after the
second, 925 after the fourth).
