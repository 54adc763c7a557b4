Held route of the saturation count ECO
======================================

Run r22 tried the fourth approach to the ECO's goal ``nets_rerouted``
(at most 400): the route scope ``held`` of ``flow/eco_route.tcl``
(``flow/eco_route_held_stage.tcl``, ``flow/eco_route_held.tcl``,
``flow/held_route.tcl``). It routes the changed nets in a scratch session
read from a DEF, with every other net made special and its wire turned
into special wiring, so that no pin of a held net enters a router worker,
and splices the routed wires back into the hold-repaired database. The
development folder started as a copy of release run r21's build folder
(commit e176057), so 1.0 and the ECO's stages up to the hold repair are
r21's: 207 new cells, 322 changed nets. Each sub-run is ``make sat-route
SAT_ROUTE_SCOPE=held SAT_ROUTE_FALLBACK=`` (no fallback), on 12 router
threads; times are UTC on 23 December. The release's scope stayed
``stale`` throughout.

Result: the approach does not meet the goal, and cannot with this edit.
80 nets of 1.0 have M2 wires that cross or come within spacing of the M2
pins and obstructions of 28 of the 36 new scan flops (``SDFHx1``), which
the edit placed in free sites of 1.0. Those wires must move, so at least
322 + 80 = 402 nets are routed again, over 400 before the router starts.
Sign-off's own routing check of r22.2 confirms it: each of the 73 of
those nets that r22.2 held has a short or spacing violation there.

Sub-runs
--------

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - run
     - route set
     - result
   * - r22.1, 15:52
     - the 322 changed nets; router to its last iteration
     - read and hold as designed: the DEF read without a warning, the 80,477
       held nets' wires equal to the stage's as read and as special
       wiring (1,513,360 shapes), global route 322 nets, overflow 0.
       Router violations 1,223, 274, 189, 111, 93, 85, 84, 84, 60, 56, 56
       after iterations 0 to 10, then about a minute an iteration with 56
       left, all shorts and end-of-line spacing on M2 between new cells'
       nets and held wires that the router cannot move. Stopped by hand in
       iteration 11; from it, the capped attempts below
   * - r22.2, 16:27, flow of commit edbcdaa
     - the changed nets; then the held nets that the router named in the
       violations it left, each attempt ending after iteration 10
     - three scratch sessions: 56 violations left (40 held nets named),
       then 4 (one more), then clean after 7 iterations with 363 nets
       (322 + 41). Spliced; stage 3,389 s. Sign-off (``--only
       frozen,goals,routing,drc,lvs``): frozen PASS; lvs FAIL with 43
       shorts; drc FAIL on M2.S.6 (4) and M3.S.6 (16), corner-to-corner
       spacing, in 65 of 323 windows; routing FAIL (96 M2 shorts, 113
       corner spacing, end-of-line and spacing); nets_rerouted 363
   * - r22.3, 18:17, flow of commit 30f4fb7
     - the changed nets and, before routing, the 80 held nets whose wires
       touch a new cell; then those named by the router and those corner
       to corner under spacing with a routed wire
     - attempt 1: 402 nets (the 80 released before routing), 43
       violations left after iteration 10, 29 held nets named and
       released; attempt 2: 431 nets, 4 left, one released; attempt 3: 432
       nets, clean after iteration 6 (806 s). The corner rule then found
       138 pairs of a routed wire and a held wire corner to corner under
       the M2/M3 spacing and released 129 held nets; attempt 4 routed 561
       nets. The machine was shut down during attempt 4: no splice, no
       sign-off, and the development folder with its logs was lost with
       the machine's cache. Already over the goal at attempt 1

Figures and what was kept
-------------------------

The figures above are those read from the router's logs while the runs
went on; the logs and databases of r22 were in the development folder
and are not in the repository (logs are not committed), and that folder
did not survive the machine's replacement. r22.3 did not reach a splice,
so it has no sign-off result; r22.2's is the only sign-off of a held
route.

.. list-table:: Routed nets against the goal (at most 400)
   :header-rows: 1

   * - sub-run
     - nets routed
     - held nets released
     - router result
   * - r22.1
     - 322
     - 0
     - 56 violations left, stopped by hand
   * - r22.2
     - 363
     - 41 (named in violations)
     - clean; sign-off routing, drc and lvs FAIL at held wires
   * - r22.3
     - 402, 431, 432, 561
     - 80 (touching a new cell), 30 (named), 129 (corners)
     - clean at 432 before the corner rule; attempt 4 cut off

Cause
-----

The edit of 1.1 is fixed (its patches, cones and the hold repair's
cells stay as they are). Its 36 new scan flops were placed by the
ECO's placement in free sites of 1.0's rows, and the M2 tracks over
those sites carry 1.0's wires: 80 held nets cross or come within M2
spacing of the new flops' M2 pins and obstructions. A held wire is an
obstacle that the router cannot move, so each of those nets has to be
routed again; with the 322 changed nets that is 402 before the router
starts. Each further rule that keeps the splice legal (nets named in
the router's violations, wires corner to corner under M2.S.6 and M3.S.6)
adds nets. The held scope removes the DRT-1231 stops of the earlier
scopes (none was seen in r22), but not the count.

Decision
--------

The held scope stays in the flow as a route scope and in CI's small
cases (``make held-rules-faults``), and is not the release's scope: the
release keeps ``stale`` (1,899 nets in run r21), and the pending row of
``nets_rerouted`` names r22's floor. Because the route stage itself
changed (the held scope added, the global-route timing read removed),
1.1 is built and signed off again by a release run of the commit that
carries this record.
