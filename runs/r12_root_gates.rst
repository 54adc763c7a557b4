Root clock gates: the revised clocking to global routing
=========================================================

Run r12 built the revised clocking stage by stage in the working tree: the
RTL of commit d1e15fd (``acs_clkgen`` with two root clock gates, a phase
counter and the forwarded clock's flop) with the flow of commit cee704c
less that commit's SRAM clock step in the tree stage, which was written
after the tree stage had run, and, from global routing on, with its change to the global-routing
stage. It was judged on the clock trees and at global routing, then
detail-routed and measured with the flow's own extraction. It was not
signed off.

Why the clocking changed
------------------------

The clock report of run r11 (routed, extracted, SS) showed the flop
dividers' cost: about 205 ps of divider flop, inverter, buffer and bypass
mux ahead of the divided trees, so that no tree could meet the insertion
limits and the crossing skew together::

  insertion clk_smp 394 ps (limit 350), clk_div2 530 ps and clk_div4 475 ps (limit 420)
  skew clk_div2 135 ps (limit 80); clk_div2 leaves 16 to 113 ps after clk_smp

The divided clocks now come from two clock gates at the ``clk_smp`` root
(Bootes-ACS specification, section Clocks). The review of that change and
of this design's departures from it is in the design review, rows DR-14 to
DR-19. DR-19 was found before any layout: a two-cycle sample reset released
the internal reset before any ``clk_div4`` edge, and the release count is
now held clear while a request is in flight.

Stages
------

Synthesis gave 76,032 cells. The floorplan takes the outline as fixed
dimensions (185.76 x 162.00 um), and the netlist fills the L to 48.2% at
the floorplan and 48.4% placed (75,795 cells, 14.0% SLVT). Placement with
ideal clocks met setup with +90.0 ps on ``clk_smp``, +137.7 ps on
``clk_div2`` and +154.1 ps on ``clk_div4``.

Global placement stopped three times before it passed:

- ``[ERROR ODB-0373] Attempt to connect iterm to dont_touch net _38347_``:
  the scan stitch linked the forwarded clock's flop output, which the flow
  had made don't-touch, into chain 1. The stitch now lifts the mark for the
  connection only.
- ``Assertion '__n < this->size()' failed`` in ``sta::RequiredCmp``, twice,
  during the timing-driven buffering pass, once after
  ``RSZ-2006 failed to trace timing path for load m_axis_aclk``: with the
  flop's output left free, the pass buffered a net inside the forwarded
  clock's source path. Every net from the flop's output to the port is now
  don't-touch, and a lockup latch follows the flop in its chain, so that the
  scan input after it needs no hold buffer.

Clock trees
-----------

Four trees were built and read with ``scripts/check_clocks.tcl`` on
placement estimates (all figures in ps, SS unless named).

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r11 routed, flop dividers
     - tree 1
     - tree 2
     - tree 3
     - tree 4, kept
   * - clk_smp insertion (350)
     - 394
     - 367
     - 377
     - 351
     - 351
   * - clk_div2 insertion (420)
     - 530
     - 440
     - 440
     - 544
     - 440
   * - clk_div2 without SRAM pins
     -
     - 401
     - 389
     - 376
     - 389
   * - clk_div4 insertion (420)
     - 475
     - 387
     - 364
     - 364
     - 364
   * - m_axis_aclk at its pin (420)
     -
     - 718
     - 509
     - 483
     - 483
   * - skew clk_div2 (80)
     - 135
     - 122
     - 121
     - 216
     - 121
   * - crossing skew to clk_div2, clk_div4 (80)
     - 113, 100
     - 59, 45
     - 45, 41
     - 217, 48
     - 71, 48
   * - registers unclocked in shift (0)
     - 5,908
     - 0
     - 0
     - 0
     - 0

Tree 1 left the forwarded clock's flop where global placement put it, at
the phase counter in the notch corner, 140 um from its inverter and buffer
under the pin. Tree 2 moves the flop and the other loads of its output
under the pin before the trees are built. The balance loop then added three
delay buffers at the ``clk_smp`` root to bring the region registers within
20 ps (``balance.rpt``)::

  step  0 clk_smp mean  252.2 ps, region registers mean  358.6 ps, difference  106.4 ps
  step  3 clk_smp mean  322.9 ps, region registers mean  334.9 ps, difference   12.0 ps

Tree 3 took the SRAM read clocks off their net during tree building and
hung each on the nearest ``clk_div2`` register leaf net, because the tree
builder gives them a macro tree of their own that lands up to 70 ps after
the registers. The leaf nets' wires to the macros were slower still (the
table's clock at 544 ps), and the change was withdrawn. Tree 4 is tree 2
with the balance window at the clock plan's 40 ps, which stops after two
delay buffers. It meets the crossing skew in both modes at both corners
and misses the ``clk_smp`` insertion by 0.5 ps on these estimates.

An early clock branch of its own for the forwarded clock's flop gave 298
ps at the pin in a trial on tree 2, and was withdrawn after a review
worked its cases: 237 ps of skew inside the ``clk_smp`` domain (the fault
of DR-14 again), a hold miss of 42 ps at the ``m_axis_aclk`` port in shift
that the don't-touch nets cannot repair, and a 31 ps hold miss on
``m_axis_tready`` at FF. The forwarded clock stays an ordinary leaf, and
its 483 ps is listed as a miss.

What misses, and why
--------------------

- ``m_axis_aclk`` at its pin, 483 ps: the flop is a ``clk_smp`` leaf at the
  die's far corner from the root, and the flop, inverter and buffer add
  about 130 ps. A leaf there cannot reach 420 ps while the ``clk_smp``
  leaves stand near 350 ps. Storing the flop inverted, so that its output
  drives the buffer directly, and larger cells would take about 30 ps.
- ``clk_div2`` insertion and skew: the SRAM read clocks (macro tree). Without
  them ``clk_div2`` is 328 to 389 ps with 55 ps of skew.
- ``clk_smp`` insertion 350.5 ps: the two delay buffers at its root that
  balance it against the deeper divided trees.

The scan shift simulation (``scripts/scan_shift/run.sh``) on the netlist
of tree 4 traced all eight chains against the stitcher's report and shifted
two patterns through them, with ``test_mode`` opening the root gates::

  scan shift: chain 7  pclk     length  565  inverting      X flushed  565  checked  566  mismatches 0  X after flush 0  moved while idle 0  PASS
  scan shift: PASS, 8 chains

Its bad-input test on the same netlist caught each planted fault (a scan
input on a data pin, two links crossed, the lockup latch of chain 4
bypassed, a pclk flop on ``clk_smp``).

Hold after the tree
-------------------

The repair after the tree (``flow/hold.tcl``, FF alone, 5 ps margin) found
2,155 endpoints within the margin and put in 3,895 hold buffers (r11:
5,049), ending at +2.2 ps on placement estimates. Its report of the misses
by class (``cts/reports/hold/classes.rpt``), the largest classes::

  launch       capture      pin        unit           endpoints  worst_ps
  clk_smp      clk_smp      SI         g_group              766     -13.7
  clk_smp      clk_div2     D          u_merge              310     -35.1
  clk_div4     clk_div4     SI         u_correct            295     -21.2
  clk_div2     clk_div2     SI         u_merge              230     -32.1
  clk_smp      clk_div4     D          u_correct            161     -24.9
  clk_smp      clk_smp      SI         u_capture            154     -24.1
  clk_div4     m_axis_aclk  (a stream output)  output*       1     -54.5   (67 such rows, -54.5 to -21.8)

On the same tree stage of r11 the worst of the same classes were -51.5,
-57.5, -33.9, -75.6, -50.1 and -17.9 ps, and the divider's own paths
-159.9 ps. The causes, class by class:

- Scan paths (1,500 endpoints): neighbouring flops of one chain with no
  logic between them and a few tens of ps of skew between their leaves. The
  misses are smaller than r11's because the divided trees now start at the
  root; what is left is the leaf-to-leaf skew inside each domain.
- The dump crossing into the region registers (310): the region registers'
  ``clk_div2`` leaves arrive up to 70 ps after the dump registers' at SS,
  the balance window the tree stage allows. A tighter window costs
  ``clk_smp`` insertion (376 ps at 20 ps).
- ``clk_smp`` into ``clk_div4`` in the correction (161): the same crossing
  skew, 48 ps at most.
- The stream ports against ``m_axis_aclk`` at the pin (67): the forwarded
  clock reaches its pin after the ``clk_div4`` leaves, so data launched by
  ``clk_div4`` can reach the pin before the forwarded edge. Hold buffers on
  the outputs repair it; an earlier forwarded clock would remove it.

Global routing
--------------

The first global routing stopped in repair::

  [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_clkgen.u_div2_gate.u_cell/ENA' is dont_touch. Cannot insert a buffer.
  [ERROR RSZ-3006] Failed to insert buffer before loads for net u_clkgen.div2_enable

The root gates are don't-touch, and repair stops, rather than skipping,
when it would buffer a net into a don't-touch pin. The gates' enable nets
are now don't-touch in that stage too; the counter stands beside the
gates. The second global routing passed:

.. list-table::
   :header-rows: 1

   * - figure
     - r11
     - r12
   * - overflow
     - 0
     - 0 (M2 41.4%, M3 35.1%, M4 17.8% used)
   * - setup WNS at SS before repair, clk_smp / clk_div2 / clk_div4 (ps)
     -
     - -5.6 / -3.0 / +42.2
   * - setup WNS at SS after repair (ps)
     - +9.7 / +19.1 / +8.5
     - +6.4 / +30.7 / +42.2
   * - hold repair in func at FF: endpoints, buffers
     - 280 buffers
     - 352, 387
   * - hold repair in shift at FF: endpoints, buffers
     - 15 buffers
     - 10, 1
   * - worst hold after repair, func and shift, estimates (ps)
     - not recorded
     - +4.8, +5.0
   * - cells, utilization, SLVT
     - 81,747, 51.5%, not recorded
     - 81,094, 51.1%, 13.4%

The setup figures are the flow's own, with both corners loaded and
global-route parasitics. The worst path of each clock after repair
(``grt/reports/paths.rpt``):

- ``clk_smp``, +6.4 ps: a history tap, ``u_capture.hist[101]``, through an
  INVx1 with a 136 ps slew and two placement buffers (21 and 13 loads)
  into a lag's product sum. The history fans out to its two groups' lags
  through buffer trees that repair builds at 32 loads a net.
- ``clk_div2``, +30.7 ps: a ``rst_sample`` copy into a bank's write-gate
  enable.
- ``clk_div4``, +42.2 ps: ``scan_in[6]`` into ``u_correct.level_q[79]``, a
  scan input with its 400 ps budget in func; the internal paths follow at
  +45.9 ps (the APB reset synchronizer into the status counts). Detailed routing of this database started at
09:01 with 12 threads.

A trial after the run
---------------------

The SRAM read clocks' lateness comes from chains of delay buffers that the
tree builder puts ahead of the macro pins to balance its levels (four
buffers, 146 ps, ahead of bank 6's read clock). Cut off whole, the chains
left the read clocks up to 140 ps early. The tree stage now moves each pin
up its chain one buffer at a time while it lands more than 12 ps after the
mean ``clk_div2`` leaf (commit cee704c). Run as a stage of its own on r12's
placement, outside the make chain:

.. list-table::
   :header-rows: 1

   * - figure at SS (limit)
     - tree 4
     - with the SRAM step
   * - clk_div2 insertion (420)
     - 440
     - 389
   * - skew clk_div2 (80)
     - 121
     - 70 (45 at FF)
   * - skew scan_clk in shift (80)
     - 135
     - 84.5 (61.5 at FF)

The routed run below does not have this step; the next whole run will.

A third attempt at ``m_axis_aclk`` was tried the same way, on top of the
SRAM step and not committed: the forwarded clock's flop and its lockup
latch hang on the net one level above their leaf, and the flop, its
inverter and its buffer take SDFHx4, INVx4 and BUFx12f. The pin came to
426.6 ps at SS (257.3 at FF), 6.6 ps over the limit, and the ``clk_smp``
skew stayed at 45.9 ps, so the flop stays inside its domain's spread. The
flop's clock pin then sees a 98 ps slew at SS through 31 ps of wire from
that net's buffer, which the sign-off clock-pin slew limit (60 ps at TT)
may not pass. A buffer of its own beside the flop on that net, and the flop
storing its value inverted so that no inverter stands before the buffer,
are the next steps.

The RTL comparison counts of r09 and r10
----------------------------------------

Run r10 counted 942 of 8,651 registers whose next states differ from the
RTL, where r09 counted 913 of 8,694, on the same RTL and flow files. The
two sign-off reports (read again for this record) also differ in the
registers whose clocks they proved, 8,309 in r09 and 8,301 in r10, so the
two runs compared different synthesized netlists. r09 ran in the working
tree, whose synthesis can have come from before the flow files of its
record, and its netlist no longer exists. The cause of the eight-register
difference stays open; the comparison has passed since the state machines
kept their encoding (r11).

Detailed routing
----------------

Detailed routing (12 threads) ended with no violation after five
iterations in 80 minutes, at 27.7 GB, with 425,635 um of wire (r11:
432,911 um in 107 minutes)::

  [INFO DRT-0199]   Number of violations = 19989.
  [INFO DRT-0199]   Number of violations = 2333.
  [INFO DRT-0199]   Number of violations = 1299.
  [INFO DRT-0199]   Number of violations = 20.
  [INFO DRT-0199]   Number of violations = 0.

The routed database was then measured outside the make chain, with the
flow's own extraction (``flow/eco.tcl``'s extract and report steps, the
platform's rules) and the sign-off constraints, one corner a session. These
are not sign-off figures, and the database has no ECO, fill or GDS.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - hold WNS (ps), endpoints failing
     - slew
   * - func SS
     - +32.4
     - +9.7
     - met
   * - func FF
     - +187.1
     - -6.5, 13 (region 0 registers, the dump crossing)
     - met
   * - shift SS
     - -5,267.1 on 565 endpoints, then +323.8
     - +12.8
     - met
   * - shift FF
     - -4,802.2 on 565 endpoints, not measured after the change
     - -6.5, 12
     - met

The first shift figures showed a fault in the shift constraints: with
``scan_en`` now a tester input timed against ``scan_clk`` rather than held
by case analysis, its paths into the 565 scan enables of the pclk chain
took the 800 ps bound that ``shift_crossings.sdc`` gives every path from
``scan_clk`` into ``pclk``. That bound now starts at the sample side's
registers only, and ``scan_en`` into the pclk chain keeps the shift period
(setup +323.8 ps at SS after the change). The hold misses at FF are those
that the ECO stage exists to repair (5 ps margin after global routing, less
after extraction, as in r11).

The clock check on the routed database with that extraction:

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - r11 routed
     - r12 routed, SS
     - r12 routed, FF
   * - insertion clk_smp (350)
     - 394
     - 328.0
     - 201.3
   * - insertion clk_div2 (420)
     - 530
     - 413.8
     - 261.1
   * - insertion clk_div4 (420)
     - 475
     - 339.3
     - 207.2
   * - m_axis_aclk at its pin (420)
     -
     - 457.5
     - 263.9
   * - skew clk_smp / clk_div2 / clk_div4 (80)
     - 135 for clk_div2
     - 44.9 / 112.6 / 40.2
     - 34.2 / 78.1 / 27.7
   * - crossing skew to clk_div2 / clk_div4 (80)
     - 113 / 100
     - 70.5 / 41.5
     - 50.2 / 29.1
   * - skew scan_clk in shift (80)
     - 135
     - 130.6
     - 94.0
   * - registers unclocked in shift (0)
     - 5,908
     - 0
     - 0

Not run
-------

The ECO, fill, GDS, the sign-off run, the hand-off views and the own checks
on a final database did not run on this design. The sign-off RTL
comparison started early on the new synthesized netlist compared it with
the run r11 routed netlist still in the build folder and was discarded.
