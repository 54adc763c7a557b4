Forwarded clock, sample spread and the ECO stage: the whole chain
==================================================================

Run r13 built the design of run r12 again on a new machine, from synthesis
on, in the working tree: the RTL of commit d1e15fd with the flow of commit
2c264ff, in which the tree stage gives the forwarded clock a buffer of its
own and holds the spread of the sample leaves, and, from the ECO stage on,
the router retry of the ECO stage (DRT-1231), which was added while
detailed routing ran and before that stage started (commit 593a65a). It
is the first run to reach the ECO stage in the chain, and the first
sign-off run on the revised clocking. The build folder of r12 was lost with its machine, so
nothing was reused.

Synthesis to global routing
---------------------------

Placement is the same as r12's: 75,795 cells, 48.4% of the L, 14.0% SLVT,
and setup with ideal clocks +90.0 ps on ``clk_smp``, +137.7 on ``clk_div2``
and +154.1 on ``clk_div4``.

Clock trees
-----------

Two changes of the tree stage answer r12's clock misses, each read from its
own report on this run's placement.

The forwarded clock (``cts/reports/forwarded_clock.rpt``). As an ordinary
leaf, the flop at the pin with the synthesized cells gave 483 ps at the pin
in r12. With SDFHx4, INVx4 and BUFx12f it gives 445.1 ps. The flop and its
lockup latch then move to a BUFx12f of their own on one of their leaf's
ancestor nets, and the stage times each candidate::

  clk_smp mean 298.3 ps, lowest clock pin arrival allowed 258.3 ps, clock pin slew limit 50 ps (SS)
  leaf as built                        pin  445.1 ps  clock pin  319.1 ps  slew   16.5 ps
  level 1 clknet_3_2__leaf_clk_smp_regs beside the flop pin  440.0 ps  clock pin  316.0 ps  slew   11.6 ps  acceptable
  level 2 clknet_2_1_0_clk_smp_regs beside the flop pin  404.3 ps  clock pin  283.8 ps  slew   11.5 ps  acceptable
  level 2 clknet_2_1_0_clk_smp_regs beside the driver pin  414.2 ps  clock pin  279.9 ps  slew   75.4 ps  rejected
  level 3 clknet_1_0_0_clk_smp_regs beside the flop pin  376.9 ps  clock pin  258.2 ps  slew   12.2 ps  rejected
  chosen: own buffer on clknet_2_1_0_clk_smp_regs, pin 404.3 ps

(These arrivals are the midpoint of early and late with both corners
loaded, as the balance loop reads them; the clock check reads the late
arrival at SS alone.) Level 3 is rejected by 0.1 ps on the floor, which
keeps the flop within the plan's 40 ps of the ``clk_smp`` mean.

The spread of the sample leaves (``cts/reports/clock_spread.rpt``). In
shift the three sample trees are one clock, ``scan_clk``, and its skew is
the latest sample leaf less the earliest. On the tree before this step the
clock check read 85.8 ps at SS (limit 80): the latest leaves are the region
registers' ``clk_div2`` leaves behind their clock gates (389.1 ps), the
earliest are ``clk_smp`` leaves near the root (303.3 ps). Each ``clk_smp``
leaf net with a register more than 68 ps before the latest sample leaf now
gets a copy of its leaf buffer ahead of it::

  round 0 spread 85.8 ps (latest 389.1, earliest 303.3), clk_smp leaf nets before 321.1 ps: 216
  round 1 spread 69.1 ps (latest 388.8, earliest 319.7), clk_smp leaf nets before 320.8 ps: 2
  round 2 spread 67.9 ps (latest 388.8, earliest 320.9), clk_smp leaf nets before 320.8 ps: 0
  clock buffers added: 218

A first trial outside the flow used a BUFx4 in place of the copy. It gained
only 8.6 ps (earliest 311.9 ps after 164 buffers), because the lighter
input of a BUFx4 sped up the other leaves on the same net above; the copy
loads that net as the leaf buffer did.

The forwarded clock's flop is a ``scan_clk`` register in shift, so its net
got one of these buffers too, which took its pin from 404.7 to 421.5 ps at
the tree. The two aims meet at that flop: an earlier flop clock shortens
the pin's delay in func and widens the ``scan_clk`` spread in shift.

``scripts/check_clocks.tcl`` on the tree database (placement estimates, ps):

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r12 tree 4
     - r13 before the spread step
     - r13 tree, kept
     - r13 tree at FF
   * - clk_smp insertion (350)
     - 350.5
     - 350.5
     - 350.4
     - 211.9
   * - clk_div2 insertion (420)
     - 440
     - 389.1
     - 388.8
     - 238.6
   * - clk_div4 insertion (420)
     - 364
     - 363.9
     - 363.6
     - 221.0
   * - m_axis_aclk at its pin (420)
     - 483
     - 404.7
     - 421.5
     - 249.3
   * - skew clk_smp, clk_div2, clk_div4 (80)
     - not recorded, 121, not recorded
     - 47.2, 70.2, 40.7
     - 29.6, 70.2, 40.7
     - 23.1, 45.3, 28.8
   * - skew scan_clk in shift (80)
     - 135 (84.5 with the SRAM step, a trial outside the chain)
     - 85.8
     - 70.2
     - 49.9
   * - crossing skew to clk_div2, clk_div4 (80)
     - 71, 48
     - 70.5, 39.3
     - 65.0, 39.9
     - 47.0, 29.7
   * - registers unclocked in shift (0)
     - 0
     - 0
     - 0
     - 0

The SRAM step (read clocks moved up the tree builder's delay-buffer chains
while they land more than 12 ps after the ``clk_div2`` mean) ran in the
chain for the first time and took ``clk_div2`` from 440 ps and 121 ps of
skew (r12) to 388.8 ps and 70.2 ps.

Hold after the tree (``flow/hold.tcl``, FF alone, 5 ps margin): 2,330
endpoints, 3,322 hold buffers (r12: 3,895), ending at +3.1 ps. The largest
classes (``cts/reports/hold/classes.rpt``)::

  launch       capture      pin        unit           endpoints  worst_ps
  clk_smp      clk_smp      SI         g_group              992     -14.6
  clk_div4     clk_div4     SI         u_correct            295     -21.2
  clk_smp      clk_div2     D          u_merge              284     -33.6
  clk_div2     clk_div2     SI         u_merge              230     -32.1
  clk_smp      clk_div4     D          u_correct            158     -17.5
  clk_smp      clk_smp      SI         u_capture            144     -21.6

The scan paths in the lag groups grew from 757 to 992 endpoints: the copies
delay some ``clk_smp`` leaves against their chain neighbours on other
leaves. The dump crossing into the region registers fell from 310 to 284.

Global routing
--------------

No overflow (M2 41.4%, M3 34.9%), 555,246 um. Setup on the global routes
before the hold passes: +6.8 ps (``clk_smp``), +21.9 (``clk_div2``), +46.4
(``clk_div4``). The hold repair at FF put in 356 buffers and the shift pass
5. 80,740 cells, 51.2% of the L, 13.4% SLVT.

Detailed routing
----------------

Five iterations, 0 violations, in 44 minutes (2,622 s at 12 threads, peak
27.6 GB): 19,858, 2,232, 1,315, 35 and 0 violations. 425,412 um of wire
and 800,031 vias.

ECO on the routed database
--------------------------

Read before the repair, with the flow's own extraction of the routed wires
and the flow's constraints (``eco/reports/timing.rpt``; ps)::

  before ss  hold       12.87       0.00      0
  before ss  setup      33.34       0.00      0
  before ss  slew       62.11          -      0
  before ff  hold       -3.25      -7.43      8
  before ff  setup     190.55       0.00      0
  before ff  slew       93.34          -      0

The eight misses at FF are the dump crossing into the region 0 registers
(``u_merge.g_region[0].held_q[103]`` and seven more, -3.25 to -0.14 ps),
the class that the hold repair after global routing left at its 5 ps
margin and that the routed wires took (r12: -6.5 ps on 13 endpoints).

The repair at FF alone put in or resized 139 cells, moved no other cell,
and left 277 nets to route again, with no other net given new guides or
left without wires.

The incremental routing of those nets did not converge in the time this
run had (``eco/repair.log``, kept outside the repository)::

  [INFO DRT-0199]   Number of violations = 592.      (iteration 0)
  [INFO DRT-0199]   Number of violations = 422.      (iteration 1, 16 minutes)
  Viol/Layer          M1     M2     M3
  Metal Spacing      131    279      1
  Short                0      7      0
  [ERROR DRT-1231] Pin u_capture.hist\[96\]_reg/SE does not have access point   (iteration 2)

The stage's retry stripped that flop's nets of their wires and routed
again; the second attempt started at 1,043 violations and was stopped by
hand in its second iteration, 45 minutes after the repair, so that the
sign-off run could start. Each iteration walks the whole die (about 15
minutes at 8 threads, 28 GB) while only the new cells' surroundings are
wrong. The violations are spacing on M1 and M2 at the new cells' pins: the
buffers land in free sites under the routed wires of other nets, which the
router keeps, and a new cell beside ``u_capture.hist[96]_reg`` left that
flop's scan enable without an access point. Next: padding around the new
cells when they are legalized, and routing the ECO from the kept guides with
every wire rebuilt when the incremental pass has not converged in a few
iterations (the whole routing took 44 minutes here).

Because of that, the final database of this run was made from the routed
database without the ECO: ``flow/finish.tcl`` was run by hand with the
routed database as its input, and the GDS step after it. The eight hold
misses at FF therefore stand in the sign-off run below.

Sign-off run
------------

``signoff run signoff/bootes_acs.toml -j 8 --record`` on that final
database (func and shift at SS, TT and FF; 30 minutes, 1,794 s, beside
the own checks and the ECO trial below), with the signoff/pending of commit
22bdca2::

  SIGNOFF FAIL bootes_acs (not signed off): 24 passed; failed: gatesim, crossings, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: ... die_area_um2=30093 ... power_mw=44.303 period_ns=0.8 setup_slack_ns=0.033342 hold_slack_ns=-0.003248 timed_endpoints=42924 ...

Passed, among the 24: ``rtl`` (103 of 103 outputs and 8,578 of 8,697
registers' next states proved, the rest matched over 64 random runs of
20,000 cycles), ``equiv``, ``structure``, ``clocks`` (clock-pin slew at TT
35.4 ps against 60; every port register within its window), ``ir`` (VDD
1.89%, VSS 1.64%, limit 3%), ``drc``, ``lvs``, ``routing``, ``bench``,
``coverage``, ``mutants``, ``power`` (44.3 mW at TT on the workload run),
``goals`` (8 samples per cycle; die area 30,093 um2 against 30,100).
Setup is met in every mode and corner (+33.3 ps at SS in func).
``runs/signoff.csv`` now holds this run's figures, written by the
command's ``--record``.

The four that failed, each now a row of signoff/pending with its cause:

- ``gatesim``: every bench run on the synthesized netlist fails from the
  third random start (``FAIL at 20.000 ns: m_axis_tvalid not low while
  m_axis_aresetn is low``); the final netlist passes from every start. The
  stream registers take the reset only at ``clk_div4`` edges, which stop
  through a long reset, so a power-up value of the valid register stays
  while the stream reset register is low (DR-20). ``acs_correct`` now
  masks ``m_axis_tvalid`` with the stream reset register.
- ``crossings``, item ``unlisted/shift``: ``rst_smp_n`` and ``presetn``
  into their reset synchronizers had no entry in shift, where
  ``test_mode`` is no longer held. The configuration now has one; ``signoff
  run --only crossings`` on this database then passes.
- ``slack``: hold at FF in func and in shift, -3.2 ps on the 8 dump-crossing
  endpoints above (no ECO in this database).
- ``electrical``, item ``port_buffers``: ``test_mode`` met the root gates'
  test enables with no buffer, since ``buffer_ports`` skips an input under
  case analysis and the flow's constraints hold ``test_mode`` at 0. Global
  placement now puts a buffer of its own at that port.

Own checks
----------

``scripts/own_checks.sh`` beside the sign-off run, on the final database
with the flow's extraction (``make`` told to take the final database as it
stands). Clock figures, ps (limits in brackets):

.. list-table::
   :header-rows: 1

   * - figure
     - r12 routed, SS
     - r13 routed, SS
     - r13 routed, FF
   * - clk_smp insertion (350)
     - 328.0
     - 331.0
     - 208.0
   * - clk_div2 insertion (420)
     - 413.8
     - 369.6
     - 228.7
   * - clk_div4 insertion (420)
     - 339.3
     - 339.4
     - 207.6
   * - m_axis_aclk at its pin (420)
     - 457.5
     - 396.5
     - 235.2
   * - skew clk_smp / clk_div2 / clk_div4 (80)
     - 44.9 / 112.6 / 40.2
     - 34.6 / 71.7 / 40.3
     - 30.5 / 47.4 / 27.6
   * - crossing skew to clk_div2 / clk_div4 (80)
     - 70.5 / 41.5
     - 65.7 / 34.9
     - 47.4 / 25.3
   * - skew scan_clk in shift (80)
     - 130.6
     - 73.2
     - 51.2
   * - registers unclocked in shift (0)
     - 0
     - 0
     - 0

Every clock target is met in both modes at both corners, so the three
``clocks_*`` rows left signoff/pending. The four-state run, its bad-input
test (16 of 16 faults caught), latency (5 cycles), SLVT share (13.38%
routed), utilization (48.04% of the L placed) and the targets' bad-input
test passed.

The scan shift simulation on the routed netlist traced all eight chains
and shifted through them with no mismatch (``scan shift: PASS, 8
chains``), and its bad-input test caught each planted fault. The three
``clocks_*`` rows were still in signoff/pending when those checks ran, so
``own_checks.sh`` reported them as passing while listed, and the rows were
then removed.

Hand-off views
--------------

``make handoff`` on the same final database wrote the GDS, LEF, netlists,
SPEF, the Liberty models at SS, TT and FF and the integration SDC (12 of
12 views), and ``scripts/check_views.tcl`` passed the port, direction,
outline, notch, obstruction and supply checks and the integration
constraints against the sign-off constraints (every named path within
0.5 ps). It failed seven of its comparisons of the Liberty models with
flat timing, all at the stream ports, which are timed against
``m_axis_aclk`` at its pin::

  FAIL timing ss stream_output (to m_axis_tdata[0]) hold: flat 37.3 ps, model 76.1 ps, difference +38.8 ps (tolerance 25 ps)
  FAIL timing ss stream_ready (from m_axis_tready) setup: flat 405.9 ps, model 480.7 ps, difference +74.8 ps (tolerance 25 ps)
  FAIL timing ss stream_ready (from m_axis_tready) hold: flat 156.8 ps, model 194.6 ps, difference +37.8 ps (tolerance 25 ps)
  FAIL timing tt stream_output (to m_axis_tdata[0]) hold: flat 18.9 ps, model 46.3 ps, difference +27.4 ps (tolerance 25 ps)
  FAIL timing tt stream_ready (from m_axis_tready) setup: flat 839.3 ps, model 891.1 ps, difference +51.8 ps (tolerance 25 ps)
  FAIL timing tt stream_ready (from m_axis_tready) hold: flat 96.2 ps, model 124.5 ps, difference +28.3 ps (tolerance 25 ps)
  FAIL timing ff stream_ready (from m_axis_tready) setup: flat 1083.3 ps, model 1122.4 ps, difference +39.1 ps (tolerance 25 ps)

The models are optimistic there by 27 to 75 ps; the cause is not yet
found. A likely one, from reading the check and not yet tested: the
models hold nominal delays, while flat timing derates both ends of these
paths by 5%, the ``clk_div4`` register's clock and the forwarded clock's
source path to its pin, each about 400 ps inside the block, which makes
about 40 ps; the check's 25 ps tolerance was set for paths with the
block's insertion on one end only. That was then tried, and it is not the
cause: with the views written again from the ECO's final database and the
check changed to hold the models to flat timing with the derates removed
in both sessions, the stream output's hold still differed by +41.4 ps at
SS (nominal flat 80.9 ps, model 122.3 ps) and +29.2 ps at TT, and the APB
output's hold by +25.1 ps at SS. The change to the check was withdrawn.
This stays open for the hand-off.

ECO trial with every wire rebuilt
---------------------------------

After the sign-off run had started, the ECO stage's steps were run by hand
on this run's routed database with the routing changed as now committed
(commit 5c0c1c1): after the repair and the incremental global routing,
every signal wire is destroyed and the router rebuilds all of them from
the guides. With the margin at 8 ps the repair at FF found 580 endpoints
and put in 386 hold buffers (584 cells in all). One untouched net got new
guides from global routing (listed). The router::

  router violations after iteration 0: 19807
  router violations after iteration 1: 2332
  router violations after iteration 2: 1289
  router violations after iteration 3: 34
  router violations after iteration 4: 1
  router violations after iteration 5: 1
  router violations after iteration 6: 0

51 minutes for the repair step at 12 routing threads, beside the sign-off
run and the own checks. Before and after, the flow's extraction in a
session of its own for each corner (``eco/reports/timing.rpt``; ps)::

  before ff  hold       -3.25      -7.43      8
  after  ss  hold       14.63       0.00      0
  after  ss  setup      36.99       0.00      0
  after  ss  slew       64.54          -      0
  after  ff  hold        5.20       0.00      0
  after  ff  setup     191.71       0.00      0
  after  ff  slew      102.46          -      0

Fill and the final database were then made from that ECO database (by
hand, as above), and ``signoff run signoff/bootes_acs.toml --only timing
--out build/signoff/r13_eco -j 8`` read it::

  OPEN  electrical   12 of 13 items passed, 262 s
  PASS  parasitics   3 of 3 items passed, 263 s
  FAIL  slack        36 of 38 items passed, 265 s
          fail pending/hold/func/FF: nothing fails under the pending row bootes_acs:slack:hold/func/FF: remove the row
          fail pending/hold/shift/FF: nothing fails under the pending row bootes_acs:slack:hold/shift/FF: remove the row
  PASS  corners      11 of 11 items passed, 265 s
  PASS  clocks       22 of 22 items passed, 547 s
  PASS  constrained  19 of 19 items passed, 547 s
  PASS  exceptions   3 of 3 items passed, 547 s
  PASS  sdc          21 of 21 items passed, 548 s

Every setup and hold item passes: hold +5.2 ps at FF in func and in shift,
+10.0 ps at SS; setup +37.0 ps at SS in func, +315.0 ps in shift. The
only misses are the two pending rows that no longer have anything under
them, and ``port_buffers`` (the ``test_mode`` buffer comes in at global
placement, before this database). The ECO therefore closes r13's hold
miss, at sign-off, on this database; the other checks were not run on it.

What stands after this run
--------------------------

- The four sign-off failures have fixes: DR-20 in the RTL (2902db1;
  the gate-level simulation of its synthesized netlist passes from every
  start in a copy of the project, whose final-netlist part had no
  database), the shift reset crossings in the configuration (21e42e8;
  passes on this database), the ECO routing (5c0c1c1; hold met at sign-off
  on this database), and the ``test_mode`` port buffer (2ee1024; seen at
  placement). signoff/pending keeps only ``port_buffers``, the one that no
  sign-off run has yet read fixed.
- The hand-off models' stream-port timing (seven comparisons) is open.
- No run has yet taken all of these together from a clean checkout.

CI after the fixes
------------------

A clean clone of 2ee1024 (the fixes above) failed CI in 1,174 s on one
step: the targets' bad-input test could not plant its removed-cells fault
(``[ERROR ODB-0372] Attempt to disconnect iterm u_clkgen._66598_/Y of
dont_touch net u_clkgen.aclk_q``), since with the new RTL every sixth cell
hit the forwarded clock's inverter. The planter now skips cells on a
don't-touch net (60c5451); on the placement of that RTL every planted
fault is caught again. The same CI run placed the new netlist: 74,688
cells, 47.56% of the L (the band's floor is 47.5%), floorplan check and
the early sign-off run passing.
