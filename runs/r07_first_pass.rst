First full pass: tree, repair and routing
=========================================

The flow was run from the placement of commit 4498abd with the clock tree
stage of commit 44d9c46 (tree E of r06), in the working tree and not from a
clean checkout. Setup repair ran with the slow and fast corners loaded
together, hold repair in a session of its own with the fast corner alone.

.. list-table::
   :header-rows: 1

   * - figure
     - after the tree and its repair
     - after global routing and its repair
   * - clk_smp setup WNS at SS (ps)
     - -145.6 (one path, see below)
     - -175.0 (the same path)
   * - clk_div2 setup WNS at SS (ps)
     - +24.5
     - +5.1 (-28.0 before repair)
   * - clk_div4 setup WNS at SS (ps)
     - +19.4
     - +8.3 (-66.1 and 137 failing before repair)
   * - hold endpoints failing at FF before hold repair
     - 2,521, worst -158.8 ps
     - 372
   * - hold buffers added
     - 4,998 (+3.0% area)
     - 429 (+0.2% area)
   * - worst hold slack at FF after hold repair (ps)
     - +3.5
     - +5.0
   * - cells
     - 76,637
     - 81,641
   * - utilization over the L
     - 49.8%
     - 51.3%
   * - SLVT share
     - 14.0%
     - 13.1%
   * - global-route overflow
     -
     - 0 (20.3% of the M2 to M7 resources used)

The one failing clk_smp path ends at the scan input of ``u_clkgen.div4_q_reg``,
which is clocked ahead of the tree, from a flop at a tree leaf. It exists
only in the flow's constraints, which leave ``scan_en`` free: the ``func``
mode holds ``scan_en`` at 0, and the ``shift`` mode has a 10 ns period.

The first hold repair after the tree buffered the output of
``u_clkgen.div2_q_reg``, which feeds the divider's own logic and, through an
inverter, the clk_div2 root. Ten ``BUFx2`` cells then stood inside the
generated clock's source latency, and the region registers' clock came
170 ps later:

::

  u_clkgen.div2_q_reg/QN (SDFHx4_ASAP7_75t_L)
  hold3729/Y (BUFx2_ASAP7_75t_R)
  ... nine more
  u_clkgen._67960_/Y (INVx4_ASAP7_75t_L)
  u_merge.g_region[2].held_q[48]_reg/D   slack -165.4 (VIOLATED)

Repair now leaves the divider outputs and the inverters after them alone
(``setDoNotTouch`` in ``flow/hold.tcl`` and ``flow/global_route.tcl``), and
the same repair then ended at +3.5 ps with an unbuffered divided root.

Before the global-route repair, the worst clk_div4 paths ran from the
bridge's copy of the sample reset through an ``AND5x1`` into 93 status
registers. Repair resized and rebuffered them.
