Floorplan
=========

The outline is an L: a rectangle of 185.76 x 162.00 um whose lower-left
corner, 40% of the width by 35% of the height (74.30 x 56.70 um), belongs to
the sampler's clock and deserializer block. The die is drawn as that
polygon. The outline was fixed at RTL freeze. The trial netlist at
``LAGS`` = 96 (10,619 um2 of cells with scan flops and 1,178 um2 of macros)
at the starting utilization of 48%, with the width 1.15 times the height,
gave an L of 24,396 um2 of core, and the floorplan stage now takes the die
as the fixed dimensions ``DIE_SIZE`` (``flow/config.mk``). The utilization
of each netlist is measured on that outline (48.1% at the floorplan of the
revised clocking, run r12) and held by the floorplan check to 47.5% to 65%.

Data flow
---------

Samples enter at the notch's reflex corner and flow around the L through
the lag groups, the dumps go up to the band of banks along the top edge, and
the spectrum leaves on the top edge above the correction.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - reflex corner of the notch
     - ``acs_clkgen``, the input registers of ``acs_capture``, the
       ``clk_smp`` and sample pins on the notch's inner edges
   * - lower-right leg
     - groups 0 to 3, from the corner to the right edge
   * - upper leg, right to left
     - groups 4 to 11, a guide box each, with the history chain laid in
       group order
   * - upper leg, above the notch
     - ``acs_correct``, under the stream pins, and the ``m_axis_aclk`` flop
       and its buffer right under their pin
   * - band along the top edge
     - the eight banks and the table, with the merge logic under and
       between them
   * - right edge, upper part
     - ``acs_regs`` and ``acs_bridge``, beside the APB pins

With 96 lags there are three regions of four groups, so the upper-left part
of the upper leg, which the Bootes-ACS architecture (Floorplan) gave to groups 12 to 15, holds the
correction instead.

Macros
------

The eight banks (``fakeregfile_32x46``, 6.08 x 16.8 um) stand in four
mirrored pairs, MY on the left and R0 on the right of each pair, so that the
pin edges of a pair face a shared channel of merge logic. The table
(``fakeram7_128x64``, 16.72 x 21.6 um) stands at R0 at the end of the band
over the correction's right edge. No macro is rotated, so their M4 supply
stripes stay horizontal under the vertical M5 straps. Each macro has a halo
of 2.16 um that is a placement blockage. ``flow/floorplan.tcl`` finds the
macros by master name and places them by query.

Every macro pin is a small M4 rectangle on the macro's edge, and the
detailed router reaches it only on an M4 track (48 nm pitch, offset 12 nm).
The rows (270 nm) and that track grid meet every eighth row, 2.16 um apart,
so each macro stands on the highest such row at which it still fits: the
banks at y = 142.56 um, with their tops 0.48 um below the core's top edge
and their halo reaching past it, and the table at y = 136.08 um. The
floorplan check (``scripts/check_floorplan.tcl``) misses any macro with an
M4 pin off the tracks.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
   * - ``clk_smp``, ``rst_smp_n``, ``smp_data``, ``smp_valid``
     - notch's inner edges, from the reflex corner out
     - M4 and M5
   * - stream and ``m_axis_aclk``
     - top, above the correction and left of the table
     - M5
   * - APB and ``irq``
     - right, from the top down
     - M4
   * - test ports
     - right, below APB
     - M4

Power grid
----------

Cell rails run on M1 and M2, straps on M5 (5.4 um pitch) and M6, and M7
straps join them to an M8 and M9 mesh that carries the block's supply
pins: M9 at a 21.6 um pitch and M8 at 10.8 um, both 1.6 um wide. M8 went
to half the M9 pitch after run r09, whose banks along the top edge saw
4.31% of VDD drop against the 3% limit (1.92% in run r11). The M6 to M7 and M8 to M9 via arrays are
spread (cut pitch 0.078 and 0.114 um), because the default arrays break the
kit's spacing and wire rules. Over each macro, M5 straps at 2.16 um cross
its M4 supply stripes. Signals route on M2 to M7.
