Saturation count ECO
====================

Release 1.1 adds the saturation count of :doc:`specification` (section
Normalization and correction) to the signed-off layout of release 1.0 as a
functional ECO. The ports, the outline, the pins and the clock tree of 1.0
stay as they are. The RTL, constraints and flow scripts of 1.0 are not
edited, so ``make`` still rebuilds and signs off release 1.0. Every change
of the ECO is a patch in ``eco/`` that ``make`` applies to a copy of the
project's files under ``build/``.

Register plan
-------------

The change adds registers in three units and changes the next-state logic
of a few others. No new clock gate, clock or port is needed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - registers
     - change
   * - ``acs_correct``
     - ``difference_clip_q``
     - step 2 saturated, taken with ``difference_q`` on the datapath clock
   * -
     - ``gain_clip_q``
     - the same flag one stage later, beside ``gain_low_q`` and
       ``gain_high_q``
   * -
     - ``clip_count_q[7:0]``
     - on the ungated clk_div4, cleared at reset and at the start of each
       spectrum, incremented when a lag leaves the gain stage
       (``gain_valid_q``) with the flag set or with step 4 saturated
   * -
     - ``last_clip_q[7:0]``
     - taken at the done edge with the other ``last_*`` values, on the
       status clock gate
   * - ``acs_bridge``
     - ``status_held_q``, 8 more bits
     - the count joins the held snapshot and its output
   * - ``acs_regs``
     - ``clip_count_q[7:0]``
     - captured with the other status registers, cleared by the link reset
   * -
     - ``irq_status_q[4]``, ``irq_enable_q[4]``
     - the ``CLIP`` bit and its enable
   * -
     - ``irq_q``, ``prdata_q``, ``pslverr_q``
     - new next-state logic: the fifth interrupt bit, the read of 0x058
       and of bit 4, 0x058 no longer failing, and ``ID`` 0x4143_5302

The step 2 flag is the condition under which the normalization already
selects a bound, ``~product_fits | norm_over_q``. ``norm_over_q`` is set
only where a bit of ``S`` at or above ``e + 5`` differs from its sign,
that is ``S >= 2^(e+5)`` or ``S < -2^(e+5)``, for which the exact ``r`` is
beyond the bound, so the flag is exact. The step 4 flag is the condition under which
``corrected`` selects a bound.

The snapshot is sent when one of its values changes. The bridge leaves the
count out of that comparison, because the count changes only on the done
edge, on which ``spectrum_count`` changes too. The comparison and the
load of the 300 existing snapshot bits are then unchanged, and only the 8
new bits are added.

The interrupt bit is set when ``status_capture`` and ``status_valid_q``
hold, the captured spectrum count differs and the captured clip count is
not 0, exactly as the other four bits are set from their counts. It is
cleared by a write of 1 unless a snapshot sets it in the same cycle.

ECO method
----------

No tool computes a functional patch, so the ECO copies logic from a
synthesis of the patched RTL into the final database of 1.0. Each step is a
stage of ``make`` after the ``final`` stage of 1.0, with its database saved,
and each runs again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - ``sat-src``
     - copies the project into ``build/bootes_acs_sat/src``, applies the
       patches of ``eco/`` in order (model, RTL, bench) and checks the
       copy's case files against its model. ``flow/eco_design.py`` writes the
       copy's design description with paths from the project's root
   * - ``sat-synth``
     - the flow's own synthesis script on the patched RTL
   * - ``sat-cones``
     - ``flow/eco_cones.py``: the registers of the two synthesized netlists
       are matched by name. Every register, macro input and output is
       compared over 2\ :sup:`18` random values of the registers and inputs,
       and every register of a unit that changed is then proved in Yosys
       (``equiv_simple``), because a random value can miss a rare condition
       such as one address. A register whose next state differs, or that
       only the new netlist has, is changed. Its cone is taken back to
       registers and ports, but cut at any net that a gate of 1.0 still in
       the routed layout already drives, where the two are proved equal
   * - ``sat-edit``
     - ``flow/eco_edit.tcl`` on the final database of 1.0: the cones'
       cells go in under the prefix ``eco_`` of their unit, the changed
       registers take their new cones, and the gates of 1.0 that then drive
       nothing are removed. Where a cone reads a net of 1.0, its loads hang
       behind a buffer of their own (``eco_isolate_*``), so that the
       released paths through that net keep their load. A new register becomes a scan flop on the leaf
       clock net of a register of its own clock and goes into that
       register's chain just ahead of it, never as a chain's head or tail.
       The fill is taken out, every cell of 1.0 is locked, and the
       legalizer places the new cells in free sites. The stage writes the
       chain report of the ECO
   * - ``sat-repair``
     - ``flow/eco_repair.tcl`` at the fast corner, in func and then in
       shift: with every unchanged net of 1.0 held, the hold misses of the
       changed nets' paths within the margin are repaired by buffers
       (``eco_hold_*``), which are placed with every other cell locked. No
       cell of 1.0 may change its master
   * - ``sat-route``
     - ``flow/eco_route.tcl``: each changed net is made again under its own
       name, so that the incremental global route gives it new guides, and
       its wires go. With ``SAT_ROUTE_SCOPE = changed`` the router routes
       those nets among the wires of 1.0; with ``all``, the setting in use
       since run r15, every other net gives up its wires too and is routed
       again from its guides
   * - ``sat-final``, ``sat-gds``
     - fill, database, netlist and parasitics by the ``final`` stage script
       of 1.0, and the GDS

The sign-off configuration ``signoff/bootes_acs_sat.toml`` includes the
locked limits of 1.0 unchanged. Its ``[frozen]`` table starts from the final
database of 1.0 and keeps the ports, pins, pin order, outline, placement
and clock tree, with the added and removed cells named under ``except``.
The equivalence check compares the final netlist with the synthesis of the
patched RTL, and the RTL check with the patched RTL.

Goals
-----

The ECO's own goals stand in its sign-off configuration and follow from
the size of the change, as the cone stage and the edit stage of run r15
measured it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - figure
     - at most
     - derivation
   * - ``cells_added``
     - 1,806
     - 842 cells of the copied cones, the 36 new registers, one isolating
       buffer for each of the 882 nets of 1.0 that the cones read, and one
       hold buffer for each of the 46 new or changed register inputs
   * - ``cells_removed``
     - 389
     - the gates in the next-state cones of the 10 changed registers in the
       routed netlist of 1.0, all of which could fall dead
   * - ``cells_moved``, ``cells_resized``
     - 0
     - every cell of 1.0 is locked while the new cells are placed, and held
       while the new paths are repaired
