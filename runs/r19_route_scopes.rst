Route scopes of the saturation count ECO
========================================

Run r19 rebuilt release 1.0 and the ECO's stages up to the edit in an
empty development folder (``make sat-edit``, started 17:41 from 88bbacb
with the changes of 2814912 in the working tree, none of which those
stages read), then the hold repair and the routes with the new scopes of
``flow/eco_route.tcl`` (``make sat-hold-shift`` from 2814912, one call). Times are UTC on 22 December; the machine of this
session routes about 1.8 times slower than that of run r18 (1.0's detailed
routing 3,326 s against 1,849 s, on the same 12 threads).

1.0 came out as in r18: after its ECO stage setup +51.29 ps at SS and hold
+4.61 ps at FF on the flow's extraction, as in run r14. The ECO's stages
up to the route also came out as in r18: 191 cells from the edit, one hold
buffer (``u_correct.clip_count_q[1]_reg/SI``, 6.9 ps, func), 192 new cells
and 307 changed nets. The repair's logs hold no ``STA-2204`` now that it
reads output-port endpoints through the database.

What the router looks for
-------------------------

``FlexDRWorker::initNet_term_helper`` (OpenROAD, ``FlexDR_init.cpp``)
takes, for each pin that a wire end without extension of its own net
touches inside the worker (``initNets_searchRepair_pin2epMap``), every
access point of the pin's master pin in the instance's own access class
(``getPinAccess(getPinAccessIdx())``), offset by the instance's origin,
and stops with ``DRT-1231`` when none lies in the worker's box. The
database's Tcl and Python interfaces give that class's points only as an
opaque vector, so the route stage can read either the point that each
instance chose (the stale scope of r18) or all points of the master pin
over every class and orientation (a superset, the narrow scope). The union
of the points chosen by the instances of one class was tried too, on 1.0's
routed database: it left all 2,415 cut pins unreachable, because the
instances of a class mostly choose the same point, and it was dropped.

After its first pass, which covers the die once at offset 0, the router
opens workers only around the violations of the pass before.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 10 34 56

   * - try
     - scope
     - result
   * - r19.1
     - narrow: the 307 changed nets and the 7 nets of pins that no stored
       access point of their master reaches from some worker over a cut
       (of 2,388 cuts on 2,383 pins of 1,818 nets); 12 threads, started
       21:16
     - violations 2,015 after pass 0 (18 min 38 s), 766 after pass 1; in
       pass 2, ``DRT-1231`` on a pin of the stale set that the narrow
       scope kept; failed after 2,920 s
   * - r19.2
     - local: the narrow set and the nets of every cut within one worker
       (7 gcells) of the changed nets' global-route guides: 671 cuts on
       448 nets; the fallback of the same make call, started 22:05
     - violations 3,968 after pass 0 (19 min 5 s), 1,411 at 90% of pass
       1 when it was stopped by hand at 22:41, to run CI alone before the
       session's landing; not seen to the end. Even routed clean, its 448
       nets beside the 307 changed ones are over the goal of 400

The router's lines of r19.1 (``route_narrow.log``)::

   [INFO DRT-0199]   Number of violations = 2015.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     41      0     24      0
   EOL                  0     35      0     24      0     16      0      0
   Metal Spacing      133    320      0     56      0      7      0      2
   Recheck              0    120      0     96      0     67      0      9
   Short                0    330     10    189      1    158      5      4
   eolKeepOut           0    192      0    104      0     72      0      0
   [INFO DRT-0199]   Number of violations = 766.
   [INFO DRT-0195] Start 2nd optimization iteration.
       Completing 90% with 740 violations.
   [ERROR DRT-1231] Pin g_group\[2\].u_group.g_lag\[0\].u_lag.dump_q\[11\]_reg/SI does not have access point

The router's lines of r19.2 (``route.log``, pass 0)::

   [INFO DRT-0199]   Number of violations = 3968.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     52      0     24      0
   EOL                  0     62      0     44      0     19      0      0
   Metal Spacing      133    355      0    131      0      6      0      2
   Recheck              7    682      0    462      0    101      0      8
   Short                0    633     22    385      3    159      5      4
   eolKeepOut           0    375      0    213      0     81      0      0

The release keeps the stale scope of r18, the one that has routed clean
(``SAT_ROUTE_SCOPE = stale``, fallback ``all``); narrow and local stay
as settings of the stage.

The stopping pin (net ``net8252``, cut at (120840, 26883) on M2) is in the
stale set: its chosen access point misses some worker over the cut, while
stored points of other classes of its master reach every worker, so the
narrow scope kept its wire. The narrow set is therefore too small, as the
superset it is built from allows. The cut lies more than one worker away
from every changed net's guides (the local scope of r19.2 keeps it too):
pass 0 leaves violations across the die, not only beside the new wires.

Hold margin of the new paths
----------------------------

The repaired database of r19 is that of r18 (same inputs, same results),
so its placement estimates are r18's. ``flow/eco_hold_paths.tcl`` on it
(func at FF, 125 path ends on changed nets; shift 522) puts
``u_bridge.status_clip_count[2]_reg/D``, the end of r18's worst new path,
at 12.03 ps; r18's sign-off read it at +1.6 ps after routing, a shift of
10.4 ps. For no new path to end below 1.0's worst routed hold of 4.6 ps,
the margin is 4.6 + 10.4 = 15 ps. The repair at 15 ps, run by hand on
r19's edited database into a scratch folder with the stage's own script
and settings, added 16 buffers in func and none in shift (15 path ends
within the margin, from 6.9 to 15.0 ps): 207 cells added against the goal
of 210. No route was made with this margin in this run.

Like for like
-------------

Release run r18's table set 1.0's utilization on its placed database
(47.56%) beside 1.1's on the ECO's edited database (51.06%), and its
sign-off ``size`` rose by 1,240 cells. ``size`` counts ``files.synth``:
for 1.0 its own synthesis, for 1.1 the synthesis of the patched copy, two
syntheses of different RTL, which differ by more than the patch. The
design check (``scripts/check_design.tcl``, which now also counts cells
without buffers and ties) on r19's databases:

.. list-table::
   :header-rows: 1

   * - database
     - standard cells
     - without buffers (BUFx, HB) and ties
     - cell area
     - utilization
   * - 1.0 placed
     - 74,688
     - 71,466
     - 10,425 um2
     - 47.56%
   * - 1.0 final
     - 80,609
     - 71,907
     - 11,253 um2
     - 50.95%
   * - 1.0 final with the edit's 191 cells
     - 80,800
     - 72,065
     - 11,280 um2
     - 51.06%

The step from 47.56% to 51.06% is the tree, repairs and routing of 1.0
(to 50.95%), and 0.11 points of the ECO. Utilization counts standard cells
and macros over the L-shaped core, without taps.
