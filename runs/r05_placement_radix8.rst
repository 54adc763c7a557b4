Placement with the radix-8 correction, from a clean checkout
============================================================

``bash .ci/run`` on a fresh clone of commit 44e9c75, whose correction has
radix-8 multipliers and a two-bit-a-cycle reciprocal. The bench, coverage and
mutants passed, the flow placed the design, and ``signoff --early`` passed on
the placed database. The floorplan check stopped on the make rule fixed in
8c6440f; run with that rule on the same database, it and its bad-input test
passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r04 (commit 7351888)
     - r05 (commit 44e9c75)
   * - ``clk_smp`` setup WNS at SS (ps)
     - +24.5
     - +74.1
   * - ``clk_div2`` setup WNS at SS (ps)
     - +27.7
     - +66.5
   * - ``clk_div4`` setup WNS at SS (ps)
     - +34.3
     - +88.3
   * - worst hold at FF, ideal clocks (ps)
     - -4.0 (pclk)
     - 0.0 (pclk)
   * - cells placed
     - 76,401
     - 75,081
   * - flops
     - 8,241
     - 8,298
   * - L core area (um2)
     - 24,665
     - 24,231
   * - utilization over the L
     - 48.3%
     - 48.5%
   * - SLVT share
     - 14.3%
     - 13.4%
   * - global-route overflow
     - 0
     - 0

The worst path of every sample clock still starts at
``u_clkgen.rst_sample_reg``. The smaller correction shrank the outline with
the same 48% target, and the reset wire shortened with it.
