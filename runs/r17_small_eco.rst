Saturation count ECO: fronts instead of copied cones
====================================================

Run r17 is the third development build of release 1.1's ECO, with the
fronts of ``eco/sat_fronts.v`` (commits 496ce1b to 1172e90), on a final
database of 1.0 built in the development folder from the locked design
files. It ran stage by stage up to the hold repair and a timing read on
placement estimates. The machine was replaced before its routing, and the
build folder went with it; the figures below were written down during the
run. Routing, sign-off and the own checks of this ECO are in the release
run r18.

Cones
-----

The cone stage (420 s) found the 10 changed registers of run r15
(``u_regs.irq_q``, ``prdata_q[7:0]``, ``pslverr_q``) and the 36 new ones.
All 28 fronts were proved equal to the patched synthesis, with the next
state of 1.0 as their input. The first proof had refuted one front:
``pslverr_q`` keeps its own value on a read of 0x058, which the front then
took over. The fronts' 86 cells (36 of them inverters) are mapped for area;
40 cells of ``acs_correct``'s clip logic are copied from the patched
synthesis, and 9 nets of 1.0 are reused. Three terms of 1.0 feed the fronts
of ``acs_regs`` and ``acs_bridge``: the status capture (inverted), the
spectrum comparison and the snapshot load. A first try that rebuilt the
snapshot load from ``status_settle_q``'s next state missed setup by 96 ps
at placement into ``status_clip_count`` and was dropped. As in r15, the 168
multiplier-stage registers of ``acs_correct`` rest on random values in
this stage; the sign-off equivalence check proves every register.

Edit and hold
-------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - expected (ECO document)
     - r17
     - r15, second build
   * - cells added by the edit
     - 179 before hold
     - 191 (36 flops, 86 front, 40 copied, 29 isolating)
     - 1,758
   * - hold buffers
     - 10
     - 1 (``u_correct.clip_count_q[1]_reg/SI``, 6.9 ps, func FF); 0 in shift
     - 5
   * - cells added in all
     - 189 (goal 210)
     - 192
     - 1,763
   * - cells of 1.0 removed
     - 0
     - 0
     - 189
   * - nets to route
     - 347 (goal 400)
     - 307
     - 2,782

The new flops joined chains 5, 6 and 7, which then held 1,115, 1,121 and
575 flops.

Timing on placement estimates
-----------------------------

On the hold-repaired database, with placement estimates at SS in func: the
worst path through a new cell had +117.4 ps (into ``status_clip_count``),
the worst of the design +39.7 ps. The hold stage's log held 38
``STA-2204`` messages from a ``get_property`` inside a ``catch`` of
``flow/eco_repair.tcl``; they are caught and change nothing, and were not
traced further.

Not done
--------

Routing, fill, GDS, the sign-off run of ``signoff/bootes_acs_sat.toml``,
the own checks of 1.1 and the hand-off views: the release run r18 makes
them.
