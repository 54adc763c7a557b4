Clock trees, from the stock builder to a balanced divider
=========================================================

The clock tree stage was built on two placements: one of commit 44e9c75
with the six sample reset copies (the first three trees) and one of commit
4498abd, which added the ``m_axis_tlast`` reset (the rest). Each tree was
measured at SS with placement parasitics, as the mean, least and greatest
clock arrival at the register clock pins of each domain, from the clock
port. The region registers (``u_merge.g_region*``) capture the dump
crossing on ``clk_div2``.

.. list-table::
   :header-rows: 1

   * - tree
     - clk_smp (ps)
     - clk_div2 (ps)
     - clk_div4 (ps)
     - region registers, mean (ps)
   * - A, stock builder
     - 56 to 315, mean 295
     - 457 to 597, mean 544
     - 494 to 588, mean 549
     -
   * - B, clock generator cells clustered at the pin
     - 38 to 297, mean 266
     - 533 to 670, mean 615
     - 508 to 610, mean 565
     -
   * - C, divider upsized, root buffers after the muxes, clk_smp delayed
     - 18 to 386, mean 359
     - 274 to 593, mean 486
     - 276 to 611, mean 483
     - 392
   * - D, as C with the clock gates at ICGx4
     - 18 to 338, mean 322
     - 274 to 539, mean 450
     - 276 to 524, mean 448
     - 357
   * - E, as D with the builder's own root buffers moved to the muxes
     - 18 to 368, mean 346
     - 358 to 493, mean 429
     - 359 to 439, mean 405
     - 392

The least clk_smp arrival is the divider itself, which is clocked from the
port's net ahead of the tree.

Tree A showed the cause of the late divided clocks in its worst path. The
bypass muxes had been placed among their loads, 80 um from the divider, so
``u_div2_buf`` drove a 16 fF wire, the mux took 82 ps, and the divided root
started about 300 ps after the clock edge at the port. The clk_smp port net
itself had 32 fF and a 134 ps slew.

::

     6   31.7  134.0   63.4  863.4 ^ clk_smp (in)
     6    3.8   52.5   88.2 1740.3 v u_clkgen.div2_q_reg/QN (SDFHx1_ASAP7_75t_L)
     1   16.3   73.1   59.2 1817.8 ^ u_clkgen.u_div2_buf.u_cell/Y (BUFx4_ASAP7_75t_R)
     2    8.8   73.9   82.6 1900.4 ^ u_clkgen.u_div2_mux.u_ao/Y (AO22x2_ASAP7_75t_R)

Clustering the cells at the pin (B) moved the long wire behind the mux,
where the mux then drove 24 fF at a 198 ps slew. Sizing the divider
(``SDFHx4``, ``INVx4``) and a ``BUFx16f`` after each mux (C) brought the
region registers to 392 ps, and four delay buffers at the clk_smp root
brought the clk_smp leaves to 33 ps ahead of them. Hold repair on tree C
found 4,461 failing endpoints at FF, the worst -331 ps at a bank's write
address, and had not finished its first pass after 25 minutes. The bank's
``ICGx1`` took 155 ps to drive the macro's clock pin, so tree D puts every
clock gate at ``ICGx4``. The builder log of D then showed why the divided
clocks were still spread over 265 ps:

::

  [WARNING CTS-0105] Net "clk_div2" already has clock buffer u_clkgen.div2_root3699. Skipping...

The builder leaves a net alone when a buffer drives it, so the ungated
divided registers and the clock gates had no tree at all. Tree E drops the
inserted root buffers and instead moves the builder's own root buffers next
to the muxes, then buffers the trunks again (``repair_clock_nets``). The
stage's balance steps on tree E were:

::

  step  0 clk_smp mean  253.4 ps, region registers mean  413.8 ps, difference  160.3 ps
  step  4 clk_smp mean  346.3 ps, region registers mean  392.3 ps, difference   46.0 ps

Tree E is the tree of the first full pass. Against the plan it still misses
the insertion limits (clk_smp 368 ps against 350, clk_div2 493 and clk_div4
439 against 420) and the skew within ``clk_div2`` (135 ps against 80). These
figures are placement estimates; the routed figures are measured by
``scripts/check_clocks.tcl`` in the full sign-off.
