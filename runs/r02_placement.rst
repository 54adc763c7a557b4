Placement at LAGS = 96
======================

``make place`` took the trial netlist through the L-shaped floorplan, scan
replacement, global placement, scan stitching, timing repair and detailed
placement, at the SS corner with the FF corner loaded for hold, 5% OCV, 10%
on the SRAM macros, the specification's uncertainty and ideal clocks.

The first placed run met setup on every functional path but one: the lockup
latch at the head of chain 0 drove its long wire to the next chain segment
unbuffered, because the latch was added after timing repair.

::

    Startpoint: scan_chain0_lockup1 (negative level-sensitive latch clocked by clk_smp)
    Endpoint: u_capture.hist[57]_reg
         1   38.9  613.8  256.0  656.0 ^ scan_chain0_lockup1/Q (DLLx1_ASAP7_75t_R)
                                -91.2   slack (VIOLATED)

The stitch now ends the global placement stage, ahead of the placement
stage's repair, so the latches' nets are buffered with the rest.

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup WNS at SS, first run
     - setup WNS at SS, after the fix
     - hold WNS at FF
   * - ``clk_smp``
     - 800
     - -91.2 (one scan path)
     - +77.5
     - +1.9
   * - ``clk_div2``
     - 1,600
     - +121.8
     - +121.8
     - -1.5
   * - ``clk_div4``
     - 3,200
     - +90.9
     - +90.9
     - +13.3
   * - ``m_axis_aclk``
     - 3,200
     - +1,621.5
     - +1,621.5
     - +41.5
   * - ``pclk``
     - 10,000
     - +4,074.4
     - +4,074.4
     - +1.2

The worst functional ``clk_smp`` path runs from a history register to a lag's
carry-save sum register (``u_capture.hist[118]_reg`` to
``g_group[4].u_group.g_lag[7].u_lag.block_sum[4]_reg``). The two hold misses
(-1.5 and -0.06 ps) are the write address of banks 6 and 7 against the
macros' 60 ps hold requirement with ideal clocks. They are left to hold
repair after the clock tree.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - outline
     - 186.62 x 163.08 um, notch 74.74 x 57.24 um
   * - core area of the L
     - 24,665 um2
   * - cells placed
     - 76,318, with 8,241 scan flops and 2,915 taps
   * - placed cell area
     - 11,893 um2
   * - utilization over the L
     - 48.2%
   * - SLVT share
     - 14.3%
   * - global route estimate
     - no overflow on M2 to M7, 528 mm of wire
   * - scan chains
     - seven sample-side chains of 1,096 or 1,097 flops and one pclk chain
       of 565, lockup latches after the dividers and at the clk_smp to
       clk_div2 and clk_div2 to clk_div4 changes

``signoff run signoff/bootes_acs.toml --early`` on the placed database
passed lock, placement (taps), constrained, sdc and exceptions (SIGNOFF
PARTIAL). The floorplan and scan check passed, and its bad-input test caught
each of its five planted faults.

What was not done
-----------------

No clock tree was built, so every figure here is with ideal clocks. The
SRAM timing rests on the macros' typical-only Liberty with a 10% derate, so
the figures at the macro pins are estimates.
