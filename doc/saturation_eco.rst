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
synthesis of the patched RTL into the routed database of 1.0.

1. ``make`` applies the patches of ``eco/`` to a copy of ``rtl/``,
   ``tb/``, ``model/``, ``tests/`` and ``design.json`` under
   ``build/bootes_acs_sat/src``, and synthesizes the copy with the flow's
   own synthesis script.
2. The registers of the two synthesized netlists are matched by name. A
   register whose next-state function differs, or that only the new
   netlist has, is a changed register. The comparison is a proof in Yosys
   on the two netlists.
3. The fan-in cone of each changed register, back to registers and ports,
   is copied from the new netlist into the routed database of 1.0. The
   copied cells get new names, and the registers keep theirs. The gates
   of 1.0 that no longer drive anything are removed.
4. New registers become scan flops. Each joins the leaf clock net of a
   register of its own clock and is stitched into a scan chain of its own
   domain, next to that register.
5. The new cells are placed in free space with every cell of 1.0 locked,
   the changed nets are routed, hold and slew are repaired on the new
   paths, and the layout is filled and streamed to GDS.

The sign-off configuration ``signoff/bootes_acs_sat.toml`` includes the
locked limits of 1.0 unchanged and holds the ECO's own goals.
