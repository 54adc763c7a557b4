Routing probe: why the changed nets did not route
=================================================

Run r16 looked for the cause of the ``DRT-1231`` stops of run r15, where
routing only the changed nets of the saturation count ECO among the wires
of 1.0 stopped twice on ``u_merge.g_region[0].held_q[53]_reg/SI``, a pin
that no change touched. It read the databases that the router was given
and ran the incremental route again on run r15's hold-repair database,
with the probe script ``flow/route_probe.tcl`` (committed with the fix,
b63b7e1) and ``flow/stale_access.tcl``. Times are UTC on 22 December.

The machine of r16 was replaced after its session, and its build folder and
logs went with it. The figures below are those written down during the run;
none of its logs is kept. The inspection of 1.0's final database is made
again in run r18 (below).

What blocks the pin
-------------------

The probe listed, for the pin's cell, each pin's net and stored access
point, the fill cells and shapes, and the wires and vias near the pin by
net. Fill plays no part. What the router stops on is a wire of the pin's
own net: when the router cuts a
segment at a gcell edge, it writes the end as a wire end without
extension, on the pin shape but away from the access point. Read back, a
repair pass takes the pin into every worker whose box holds that end,
and ``FlexDRWorker::initNet_term_helper`` stops with ``DRT-1231`` when the
box holds none of the pin's access points. Workers are 7 gcells square at
offsets of 0 to -6 gcells, so whether a pass meets such a pin depends on
where the violations of the pass before lie; a second call in the same
session (run r15) met the same pin again.

1.0's routed and final databases already hold such cut ends: seven pins
that no stored access point of their master reaches from some worker
position, the pin of run r15 among them. The stop therefore does not need
the ECO.

Attempts
--------

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - try
     - what
     - result
   * - r16.1
     - the changed nets of r15 routed among 1.0's wires, 8 threads,
       beside another route
     - killed by the kernel for memory (two detailed routes at once,
       about 25 GB each); no result
   * - r16.2
     - the same, with the whole global route of the stage in place
     - 11,397 violations after the first pass; stopped by hand
   * - r16.3
     - ``flow/eco_route.tcl`` with the changed scope: r15's 2,785
       changed nets and the 1,798 nets with cut pins stripped, the whole
       global route removed, 8 threads, started 07:31
     - no ``DRT-1231`` in 13 passes; violations 38 down to 17 at pass 13,
       when the session ended and the run with it; not seen to the end
   * - r16.4
     - 1.0's final database with one net stripped and nothing changed
     - not run

The stray file ``global_route -start_incremental`` in the project's root
came from the stage's whole global route: the router kept a pointer to
the name given to ``-congestion_report_file`` after it was freed, and the
next call's report took the text that then stood there. With the whole global route gone, the file is
not written.

What followed
-------------

``flow/eco_route.tcl`` strips the nets with cut pins together with the
changed nets (``SAT_ROUTE_SCOPE = changed``, b63b7e1), reads the timing
through the new cells at global route, and falls back to routing every net
in a new session if the route fails. ``nets_rerouted`` then counts the
stripped nets too, over the goal of 400, and stands in
``signoff/pending`` with this cause. The release run r18 is the first
route of the ECO built so.
