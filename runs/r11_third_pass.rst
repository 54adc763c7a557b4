Third full pass: the sign-off misses of r09 answered in the flow
==================================================================

The flow of commit f2aee73, with ``GRT_HOLD_MARGIN`` set back to 5 (see
below), was run from synthesis to GDS on the frozen RTL (commit 4498abd),
in the working tree, and then ``signoff run`` and ``scripts/own_checks.sh``
judged it. Each change answers one miss of run r09
(:doc:`r09_routed_signoff`).

Changes and their reasons
-------------------------

.. list-table::
   :header-rows: 1

   * - r09 miss
     - change
   * - ``rtl``: 913 registers without an RTL partner; the two state
       machines were re-encoded one-hot
     - ``synth -nofsm`` in ``flow/synth.tcl``: the synthesized netlist keeps
       ``u_correct.state_q[1:0]`` and ``u_readout.table_state_q[1:0]`` as in
       the RTL (76,418 cells synthesized, r09 76,447)
   * - ``slack: setup/func/SS`` -116 ps and ``clocks: port_skew`` 316 ps:
       ``scan_in[0]`` straight into a divider flop, which is clocked ahead
       of the tree
     - ``flow/scan/stitch.tcl``: one ``clk_smp`` flop leads chain 0, then the
       two divider flops, then their lockup latch; that flop launches on its
       tree edge and the divider flops capture on the next early edge, so
       that step needs no latch. The specification's Test section and the
       design review's DR-10 row say so
   * - ``electrical: port_buffers``: ``scan_in[0]``, ``scan_in[1]``
       unbuffered
     - the stitcher puts a ``BUFx2`` at every scan input after stitching
   * - ``clocks: tree/func``, ``tree/shift``: the divider flops and their
       latch on the port net
     - ``flow/cts.tcl``: one ``BUFx4`` of their own on the port net drives the
       divider flops, the latch and the two matched delays
   * - ``ir: drop/VDD`` 4.31%
     - M8 straps at a 10.8 um pitch, half the M9 pitch (below)
   * - ``slack: hold`` on ``scan_in[1]`` at SS and TT, 12 to 28 ps
     - flow-only hold budget on the sample-side scan inputs, 50 ps before the
       port registers' mean clock (``constraints/flow.sdc``); the sign-off
       constraints keep 0
   * - ``slack: hold/shift/FF`` -19 ps
     - a second hold repair after global routing with the shift constraints
       (``constraints/flow_shift.sdc``), at the fast corner
   * - ``electrical: slew`` 1 to 8 ps over 320 ps
     - ``repair_design -slew_margin 15 -cap_margin 10`` after global routing

Power grid exploration
----------------------

Before the pass, the r09 routed database had its VDD and VSS special wires
removed and the grid rebuilt with each candidate ``flow/pdn.tcl``; the
sign-off run's own IR drop script of r09 then analyzed it with r09's
instance powers and the same M9 sources. This is an exploration on an
old database, not a check:

.. list-table::
   :header-rows: 1

   * - grid
     - worst VDD drop
   * - r09 grid, rebuilt (reproduces the sign-off figure)
     - 30.2 mV, 4.31%
   * - macro M5 straps at 1.08 um instead of 2.16 um
     - 27.9 mV, 3.99% (and 55 ``PDN-0195`` via removals)
   * - the same, and core M6 at 2.7 um
     - 25.4 mV, 3.63%
   * - the same, and core M7 at 5.4 um
     - 16.0 mV, 2.29%
   * - core M7 at 5.4 um alone
     - 20.2 mV, 2.88%
   * - core M6 at 2.7 um and M7 at 5.4 um
     - 17.7 mV, 2.52%
   * - core M6 at 2.7 um, M7 at 5.4 um, M8 at 10.8 um
     - 7.8 mV, 1.11%
   * - core M7 at 5.4 um and M8 at 10.8 um
     - 10.3 mV, 1.47%
   * - **core M8 at 10.8 um alone (taken)**
     - 13.2 mV, 1.89%

The drop sat at the banks (each bank's current enters at one node near its
centre) and was dominated by the path from the M9 sources across M8. M8
carries no signals, so the denser M8 costs no routing track; M6 and M7
densities were left as they were.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS (ps)
     - hold
   * - synthesis
     - 76,418 (flow report; the sign-off run counts 76,409)
     -
     -
     -
   * - placement
     - 75,340
     - 48.5%
     - clk_smp +67.1, clk_div2 +60.1, clk_div4 +50.0 (ideal clocks)
     -
   * - tree and setup repair
     - 76,683
     - 49.9%
     - clk_smp +16.5, clk_div2 +38.0, clk_div4 +24.3
     - 5,049 hold buffers at FF, then +3.25 ps
   * - global routing and repair
     - 81,747
     - 51.5%
     - clk_smp +9.7, clk_div2 +19.1, clk_div4 +8.5
     - func at FF: 259 endpoints, 280 hold buffers, +5.0 ps; shift at FF:
       12 endpoints, 15 hold buffers, +5.1 ps

The tree stage needed five delay buffers at the clk_smp root (r09: four),
one more for the early pins' own buffer: the clk_smp mean leaf came to
367.2 ps and the region registers' mean to 416.0 ps at SS (placement
parasitics). Chain 0 now starts with
``g_group[2].u_group.g_lag[2].u_lag.block_carry[5]_reg``, then the divider
flops, then ``scan_chain0_lockup1``; all eight scan inputs have a port
buffer. The floorplan check and its bad-input test (now seven faults, the
new one bypassing the divider flops' lockup latch) pass on this placement.

Global routing had no overflow (20.65% of the M2 to M7 resources used).
The first try of the hold repair after global routing, with a 12 ps margin,
found 2,054 endpoints, put in 2,005 hold buffers, and incremental global
routing then stopped with ``GRT-0116`` (congestion); the margin went back
to 5 ps (commit aae48f7), and only that step was run again. Detailed
routing (12 threads, sharing the machine with the r10 sign-off run) took
seven iterations, with 19,459 and 2,420 violations after the first two
and 0 at the end; 432,911 um of wire.

.. image:: r11_layout.png
   :alt: the routed bootes_acs of run r11, metal 3 to 7

The routed GDS drawn by ``make layout-image`` (metal 3 to 7): the bank band
and the table along the top edge, the M7 straps, and the L's notch at the
lower left.

Sign-off checks
---------------

The sign-off command judged the GDS and the final database in two runs
side by side, each with its own folder, because a whole run (65 minutes in
r10) would not have ended in time: ``signoff run signoff/bootes_acs.toml
--only rtl`` and ``--only`` every other check except bench, coverage,
mutants (the RTL is unchanged since r08 and r10 passed them) and record.
Both ran with the pending list of r09 and r10, so every row that no longer
fails was reported as one to remove; ``signoff/pending`` was then rewritten
to r11's misses. No run has yet been made with the rewritten list.

::

  PASS  lock, placement, design, size, structure, grid, equiv, crossings,
        lvs, parasitics, corners, macros, exceptions, constrained, sdc,
        power (43.664 mW), routing, gatesim (24 of 24), drc
  rtl          7 of 9: registers and macros pass; the two failing items are
               the pending rows bootes_acs:rtl:registers and :macros, under
               which nothing fails any more. Note: 151 of 26,343 compare
               points rest on 20,000 random cycles
  ir           2 of 3: drop/VDD passes, 1.92% (13.4 mV); VSS 1.46%; the
               pending row bootes_acs:ir:drop/VDD is the failing item
  clocks       22 of 25: tree/func, tree/shift and port_skew pass; the
               three failing items are their pending rows
  electrical   7 of 14: port_buffers passes (its pending row fails);
               slew over 320 ps on 10 pins at SS and TT and 22 at FF in
               both modes, worst u_capture._66821_/A 0.3302 ns (SS) and
               0.3471 ns (FF), every pin a load of net2784 (BUFx10
               place2785, 106 loads)
  slack        34 of 42: setup/func/TT, hold/func/SS, hold/func/TT and
               hold/shift/SS, TT, FF pass (their pending rows fail);
               setup/func/SS -0.043101 ns, scan_in[6] to
               u_bridge.status_overrun_count[18]_reg/SI, 2 endpoints;
               hold/func/FF -0.004684 ns, dump_q[2] to
               u_merge.g_region[0].held_q[30], 2 endpoints
  goals        error: the goal's figure bench_samples_per_cycle comes from
               the bench, which this run left out
  SIGNOFF FAIL (19 passed; failed: ir, slack, clocks, electrical, goals),
  and SIGNOFF FAIL for the rtl run (its two stale pending rows)

Diagnosis of what still misses:

* ``setup/func/SS``: the flow-only hold budget of 50 ps on the sample-side
  scan inputs (``constraints/flow.sdc``) made the fast-corner repair put
  nine ``BUFx2`` hold buffers on ``scan_in[5]`` and ``scan_in[6]``, whose
  first flops are a clk_div2 and a clk_div4 flop, clocked late against the
  clk_smp port registers' mean. At SS the buffers take 280 ps and the scan
  input's setup window is one clk_smp period. The r09 misses it was to
  cover (12 and 28 ps on ``scan_in[1]``) are gone, but the port buffers may
  have been enough for them; the next pass removes the flow-only budget or
  keeps it to the chains whose first flop is a clk_smp flop.
* ``hold/func/FF``: two crossing paths 4.7 ps short, as in r09; the 12 ps
  margin that would cover them congested global routing.
* ``slew``: one high-fanout net from placement buffering whose routed wire
  came out slower than its global-route estimate; the next pass caps the
  fanout of repaired nets.

Own checks
----------

``scripts/own_checks.sh`` on the r11 database, with the rewritten
pending list. The design check gives an SLVT share of 12.86% (10,549 of
82,042 cells) and 51.20% utilization after routing:

::

  PASS  fourstate (79 s), fourstate_faults (115 s), latency (2 s),
        design_place (5 s), design_final (13 s), targets_faults (37 s)
  OPEN  clocks_func_ss, clocks_func_ff, clocks_shift_ss, clocks_shift_ff,
        listed in signoff/pending
  PASS  clocks_faults (701 s), scan_shift (501 s, all eight chains, 8,301
        flops), scan_shift_faults (570 s)
  own checks: every check passed or is listed as open

Clock figures at func SS (``scripts/check_clocks.tcl``, extracted): insertion
394.0 (clk_smp), 529.7 (clk_div2), 474.8 ps (clk_div4); skew 33.9, 134.7
and 79.6 ps; divided leaves 15.8 to 112.8 ps (clk_div2) and 20.1 to 99.5
ps (clk_div4) after clk_smp at the crossing flops. At func FF: insertion
240.6, 308.0 and 274.8 ps, skew within clk_div2 90.1 ps, divided leaves
-12.2 to 60.9 ps and -11.4 to 50.4 ps. In shift, scan_clk skew 134.7 ps at
SS and 90.7 ps at FF, and the crossing skew clk_smp to clk_div2 at SS 81.0
ps (r09: 89). The early pins' buffer added about 16 to 36 ps ahead of the
divider flops; the clock targets stay open as in r09.
