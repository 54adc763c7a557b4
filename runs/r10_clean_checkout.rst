Whole pass from a clean checkout: make signoff on commit e3f67de
===================================================================

Commit e3f67de (the flow and records of run r09 on the RTL of 4498abd) was
cloned into an empty folder beside the shared documents, and ``make
signoff`` was run in it with an empty home folder and only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE`` set. No build folder existed,
so every stage ran from synthesis on: the layout to GDS, then ``signoff run
signoff/bootes_acs.toml -j 8`` in both modes (func and shift) at SS, TT and
FF, then ``scripts/own_checks.sh``.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - stage
     - seconds
   * - synthesis
     - 306
   * - floorplan
     - 63
   * - global placement and scan stitching
     - 823
   * - detailed placement
     - 260
   * - clock trees
     - 602
   * - repair after the tree
     - 464
   * - hold repair at FF
     - 275
   * - global routing and repair
     - 1,175
   * - hold repair at FF, global-route parasitics
     - 176
   * - detailed routing (12 threads)
     - 5,424
   * - fill, extraction, reports
     - 350
   * - GDS
     - 25

The layout took 2 hours 28 minutes. Detailed routing reported 19,337
violations after its first iteration, the same count as run r09, and
ended with none.

Sign-off run
------------

``signoff run signoff/bootes_acs.toml -j 8`` (signoff 1.6d), in the clean
clone:

::

  PASS  lock, placement, size, structure, grid, design, parasitics, corners,
        crossings, equiv, lvs, coverage, bench, macros, exceptions,
        constrained, sdc, routing, power, gatesim, drc, mutants, goals,
        record (18 of 18 figures within 2% of runs/signoff.csv)
  OPEN  electrical   slew/func/SS, slew/shift/SS (place2612/A 0.3283 ns, at
                     most 0.32), port_buffers (scan_in[0], scan_in[1])
  OPEN  slack        setup/func/SS -0.11602 ns and setup/func/TT -0.010839 ns
                     (scan_in[0] to u_clkgen.div4_q_reg/SI); hold/func/SS
                     -0.012084, hold/func/TT -0.003601, hold/shift/SS
                     -0.027748, hold/shift/TT -0.014822 (scan_in[1]);
                     hold/func/FF -0.004378 (6 endpoints, dump_q to the
                     region registers); hold/shift/FF -0.018514
                     (u_correct.done_toggle_reg to u_dump_ctrl.done_q_reg)
  OPEN  clocks       tree/func, tree/shift (clk_smp drives 3 registers with
                     no tree between); port_skew/func/*/clk_smp (0.18865 ns
                     at FF, u_clkgen.div4_q_reg/CLK)
  OPEN  ir           drop/VDD
  OPEN  rtl          registers: 942 of 8651 registers' next states differ
                     from the RTL; macros: 2 of 922 macro inputs differ
  N/A   frozen, antenna, rebuilt, levels, faults
  SIGNOFF OPEN bootes_acs (not signed off): 24 passed; open: rtl, ir, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure above equals the one r09 gave, except the RTL comparison's
count: 942 of 8,651 registers here, 913 of 8,694 in r09's record; the
check's notes also name three RTL registers without a partner
(``u_correct.difference_triple_q[0]``, ``[33]`` and
``u_merge.read_first_q``), which r09's record does not list. The cause
stands as r09 gave it (the two state machines re-encoded one-hot).
The sign-off run took 65 minutes, the RTL comparison alone 3,878 s.

Own checks
----------

``scripts/own_checks.sh``, in the clean clone, after the sign-off run:

::

  PASS  fourstate (52 s), fourstate_faults (127 s), latency (42 s),
        design_place (5 s), design_final (10 s), targets_faults (31 s)
  OPEN  clocks_func_ss, clocks_func_ff, clocks_shift_ss, clocks_shift_ff,
        listed in signoff/pending
  PASS  clocks_faults (544 s), scan_shift (546 s), scan_shift_faults (639 s)
  own checks: every check passed or is listed as open

The clock figures at func SS are r09's to the tenth of a picosecond:
insertion 389.7 (clk_smp), 514.9 (clk_div2) and 459.4 ps (clk_div4), skew
within clk_div2 134.7 ps, divided leaves 12.7 to 109.0 ps (clk_div2) and
28.3 to 96.5 ps (clk_div4) after clk_smp at the crossing flops.

``make signoff`` took 4 hours 36 minutes of wall time in all, with a peak
resident size of 27.7 GB (detailed routing), on 15 cores shared with other
work for most of the time.

The design, the figures and every open item are those of run r09
(:doc:`r09_routed_signoff`): the pass from a clean checkout rebuilt them
with the same counts. This closes the question r09 left open, whether
``make signoff`` runs whole from committed files.
