Release run: make signoff from a clean checkout
===============================================

Run r14 is the release run of 1.0: ``make signoff SIGNOFF_ARGS=--record``
in a clean clone of the repository on this machine, with an empty build
folder and an empty home, under ``env -i`` with only ``PATH``,
``FLOW_HOME``, ``PDK_ROOT`` and ``PYTHON_EXE``. Two stages failed or were
stopped on the way, and each was fixed in a commit and the target called
again in the same clone, which reran only the stages whose inputs'
content had changed. Times are UTC on 21 December.

.. list-table::
   :header-rows: 1
   :widths: 10 24 66

   * - start
     - commit
     - what ran, and how it ended
   * - 17:03
     - 031a9b6; fast-forwarded to 6b139bc at 17:38
     - synthesis (167 s), floorplan (33 s), global placement (658 s),
       placement (178 s), the tree stage (691 s), its repair (253 s) and
       hold repair (140 s), global routing (668 s). 6b139bc changes only
       files that the hand-off step reads, and was taken in while the tree
       stage ran. The hold repair after global routing then stopped with
       GRT-0116 (below)
   * - 18:11
     - 2ca1913
     - the tree stage's hold repair again (the same database byte for
       byte, so global routing was not rerun), both hold repairs after
       global routing, and about 5 minutes of detailed routing, stopped by hand
       once the tree stage's spread report had been read (below)
   * - 18:23
     - 167f739
     - the tree stage and every stage after it, the sign-off run, the own
       checks and the hand-off views

The last call ran from 18:23 to 21:10 (2 hours 47 minutes): the tree
stage to GDS by 20:29, then the sign-off run (21 minutes) beside the own
checks (28 minutes), then the hand-off views (13 minutes). ``make
signoff`` exited 0.

Failure 1: overflow after the hold repair at global routing
------------------------------------------------------------

The first global route had no overflow. The hold repair at FF then put in
314 buffers and its incremental route ended with one overflow on M2
(``grt/hold.log``)::

  [INFO RSZ-0032] Inserted 314 hold buffers.
  [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

The same stage, run outside the chain on that database with
``-allow_congestion``, showed the one edge::

  Total          3630805        719290           19.81%             1 /  0 /  1

and a whole global route after it ended at 0 overflow in 2 minutes, with
hold at +3.7 ps at FF on the flow's estimates. The
incremental route keeps every old route, so a new buffer beside a full M2
edge has nowhere to go, while the whole route rips up and reroutes around
it. Fix (2ca1913, ``flow/incremental_route.tcl``): the hold repair and the
ECO end their incremental route with ``-allow_congestion``, read the
overflow from its congestion table, and route the whole design again if it
is not 0, which fails on any overflow that remains. In the final call the
hold repair's incremental route ended at 2 overflows and the whole route at
0.

Failure 2: sample spread over the scan_clk skew limit at the tree
-----------------------------------------------------------------

The tree stage's spread step (``cts/reports/clock_spread.rpt``) copies the
leaf buffer of each early ``clk_smp`` leaf net. On this netlist it ended
after its three rounds at::

  round 3 clk_smp   4733 pins  316.2 ..  340.9 ps
  round 3 clk_div2  1318 pins  337.5 ..  385.3 ps
  round 3 clk_div4  1696 pins  300.4 ..  339.9 ps
  round 3 spread 84.9 ps (latest 385.3, earliest 300.4), clk_smp leaf nets before 317.3 ps: 1

The earliest sample leaf was now a ``clk_div4`` one, which the step did not
touch; in r13 every divided leaf had landed within the limit. In shift the
three sample trees are one clock, ``scan_clk``, so its skew at the tree
would have been 84.9 ps against 80, and r13 read 5.3 ps more on the routed
design than at the tree. Detailed routing had run about 5 minutes and was
stopped. Fix (167f739): the divided leaves take part in the step, in up
to five rounds, and a leaf net that no buffer drives is listed and left.
The final call's tree::

  round 0 spread 121.3 ps (latest 385.3, earliest 264.0), sample leaf nets with a buffer before 317.3 ps: 364
  round 2 clk_div4  1696 pins  319.7 ..  339.9 ps
  round 4 clk_smp   4733 pins  317.4 ..  340.9 ps
  round 4 clk_div2  1318 pins  337.5 ..  385.3 ps
  round 4 clk_div4  1696 pins  319.7 ..  339.9 ps
  round 4 spread 67.9 ps (latest 385.3, earliest 317.4), sample leaf nets with a buffer before 317.3 ps: 0
  clock buffers added: 551

Synthesis to global routing
---------------------------

Placement (the RTL of 2902db1, with ``test_mode`` buffered at its port):
74,688 cells, 8,300 scan flops in eight chains, 13.8% SLVT, 47.9% of the
core. The forwarded clock's flop took its own buffer on
``clknet_1_0_0_clk_smp_regs``, 356.5 ps at the pin at the tree (the
midpoint of early and late with both corners loaded). Hold after the tree
(FF, 5 ps margin): 2,944 buffers (r13: 3,322), the largest class the lag
groups' scan paths (1,115 endpoints, worst -22.7 ps before the repair).

Global routing: no overflow (M2 41.4%, M3 34.6%), 545,646 um; setup on
the global routes before the hold passes +10.8 ps (``clk_smp``), +52.2
(``clk_div2``), +25.1 (``clk_div4``). The hold repair at FF put in 317
buffers (ending at +3.8 ps after the whole route) and the shift pass 14;
79,588 cells, 51.0% of the core, 13.3% SLVT.

Detailed routing
----------------

Six iterations to 0 violations, in 40 minutes (2,371 s at 12 threads,
peak 27.2 GB): 18,989, 2,125, 1,161, 30, 3, 3 and 0. 416,236 um of wire
and 784,237 vias.

ECO on the routed database
--------------------------

The flow's extraction of the routed wires with the flow's constraints
(``eco/reports/timing.rpt``; worst slack, total negative slack and misses,
ps)::

  before ss  hold       12.36       0.00      0
  before ss  setup      51.51       0.00      0
  before ff  hold       -6.37     -30.69     15
  before ff  setup     175.39       0.00      0
  after  ss  hold       18.06       0.00      0
  after  ss  setup      51.29       0.00      0
  after  ff  hold        4.61       0.00      0
  after  ff  setup     175.66       0.00      0

The repair at FF with its 8 ps margin put in 689 hold buffers and one slew
buffer (681 endpoints within the margin), moved no other cell, and gave
1,291 nets new guides; its incremental global route ended at 0 overflow.
Every signal wire was then routed again from the guides (79,213 nets):
19,285, 2,166, 1,141, 21, 1, 1 and 0 violations in 38 minutes (peak 29.2
GB), with no DRT-1231. The whole stage took 47 minutes; fill and GDS 3.

Sign-off run
------------

``signoff run signoff/bootes_acs.toml -j 8 --record`` in the background
of ``make signoff`` (``build/signoff/bootes_acs.run.log``), 21 minutes::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  placement    4 of 4 items passed, 46 s
  PASS  size         2 of 2 items passed, 52 s
  PASS  structure    7 of 7 items passed, 58 s
  PASS  grid         7 of 7 items passed, 67 s
  PASS  design       14 of 14 items passed, 93 s
  PASS  equiv        6 of 6 items passed, 200 s
  PASS  parasitics   3 of 3 items passed, 227 s
  PASS  electrical   13 of 13 items passed, 227 s
  PASS  slack        36 of 36 items passed, 230 s
  PASS  corners      11 of 11 items passed, 231 s
  PASS  crossings    10 of 10 items passed, 258 s
  PASS  lvs          7 of 7 items passed, 279 s
  PASS  coverage     3 of 3 items passed, 383 s
  PASS  constrained  19 of 19 items passed, 481 s
  PASS  clocks       22 of 22 items passed, 481 s
  PASS  exceptions   3 of 3 items passed, 481 s
  PASS  sdc          21 of 21 items passed, 481 s
  PASS  power        4 of 4 items passed, 498 s
  PASS  bench        16 of 16 items passed, 537 s
  PASS  macros       11 of 11 items passed, 758 s
  PASS  ir           2 of 2 items passed, 772 s
  PASS  gatesim      24 of 24 items passed, 868 s
  PASS  routing      5 of 5 items passed, 940 s
  PASS  drc          3 of 3 items passed, 957 s
  PASS  mutants      2 of 2 items passed, 1056 s
  PASS  rtl          7 of 7 items passed, 1243 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS bootes_acs: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The items behind the targets (from ``build/signoff/bootes_acs/report.json``)::

  setup/func/SS        0.051294 ns   u_capture.hist[101]_reg/QN to g_group[4].u_group.g_lag[5].u_lag.block_sum[5]_reg/D
  hold/func/FF         0.004611 ns   u_merge.sec_count[14]_reg/QN to u_bridge.table_live_q_reg/SI
  hold/shift/FF        0.004611 ns   the same path
  hold/func/SS         0.017603 ns   smp_data[1] to u_capture.data_q[1]_reg/D
  output_hold/func/FF  0.013578 ns   u_correct.m_axis_tdata[58]_reg/QN to m_axis_tdata[58]
  slew/func/TT         38.916 ps (at most 60) at clock pins
  drop/VDD             1.8929 % (at most 3), 13.2 mV at u_merge.g_bank[2].u_bank.u_macro
  drop/VSS             1.644 % (at most 3), 11.5 mV at u_merge.g_bank[5].u_bank.u_macro
  total power          45.55 mW on the run test=workload, mode func, corner TT
  cells                71463 cells (at most 1.5e+05), buffers and ties aside
  mutants              27 of 30 and 18 of 20 caught
  gatesim              every run from seed1, seed2, seed3 and ones, synthesized and final netlist

The notes that the run printed stand as it printed them: paths through the
SRAMs, their power and the IR drop are estimates (typical-only Liberty,
fixed macro power); the RTL comparison holds 115 of 26,341 compare points
on 20,000 random cycles, not a proof, and compares with ``scan_en`` and
``test_mode`` at 0; the DRC deck ran on 65 of the die's 323 windows; ASAP7
has no LVS deck, so the GDS's metal and vias were traced to the cells'
pins; five mutants survive (bank 5's read enable, group 10's clock gate
enable, one bit of the correction's low sum, the status capture and the
table start). ``runs/signoff.csv`` is this run's record.

After ``make signoff`` had ended, the same build was judged again with the
release bars, in a folder of its own (``signoff run
signoff/bootes_acs.toml --release -j 6 --out build/signoff_release``,
started by hand beside the hand-off step, 22 minutes): every check passed
as above, and its ``record`` check held this run's figures to
``runs/signoff.csv``::

  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bootes_acs: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Own checks
----------

``scripts/own_checks.sh`` beside the sign-off run, 28 minutes
(``build/own_checks/summary.txt``)::

  PASS  fourstate (73 s)
  PASS  fourstate_faults (188 s)
  PASS  latency (22 s)
  PASS  design_place (3 s)
  PASS  design_final (4 s)
  PASS  targets_faults (21 s)
  PASS  clocks_func_ss (74 s)
  PASS  clocks_func_ff (74 s)
  PASS  clocks_shift_ss (92 s)
  PASS  clocks_shift_ff (88 s)
  PASS  clocks_faults (492 s)
  PASS  scan_shift (250 s)
  PASS  scan_shift_faults (292 s)

Their figures (``scripts/check_clocks.tcl`` on the final database with the
flow's extraction, ps; limits in brackets):

.. list-table::
   :header-rows: 1

   * - figure (limit)
     - func SS
     - func FF
     - shift SS
     - shift FF
   * - clk_smp insertion (350)
     - 329.8
     - 205.9
     - 329.8
     - 205.9
   * - clk_div2, clk_div4 insertion (420)
     - 367.1, 326.5
     - 243.9, 216.6
     - 367.1, 326.5
     - 243.9, 216.6
   * - m_axis_aclk at its pin (420)
     - 393.6
     - 237.9
     -
     -
   * - skew clk_smp, clk_div2, clk_div4, pclk (80)
     - 39.9, 54.9, 30.2, 8.5
     - 33.0, 53.1, 36.3, 7.5
     -
     -
   * - skew scan_clk, pclk (80)
     -
     -
     - 77.2, 8.5
     - 71.0, 7.5
   * - crossing skew to clk_div2, clk_div4 (80)
     - 51.7, 19.9
     - 48.0, 35.1
     - 51.7, 19.9
     - 48.0, 35.1
   * - registers unclocked (0)
     - 0
     - 0
     - 0
     - 0

Beside them: SLVT share 13.83% placed and 13.09% routed (10,555 of 80,609
cells; limit 32%), utilization 47.56% of the L at placement (band 47.5 to
65%), latency 5 ``clk_smp`` cycles (limit 7), the four-state run (34 E0s,
33 sample resets of 1 to 8 cycles from every frame phase, every output
known from the first E0), and the scan shift simulation of the routed
netlist: chains 0 to 6 of 1,105 ``clk_smp`` flops and chain 7 of 565
``pclk`` flops, each flushed and checked with 0 mismatches. Every
bad-input test caught its planted faults.

Hand-off views
--------------

``make handoff`` after the own checks, 13 minutes: LEF 8 s, netlists 3 s,
SPEF 25 s, the three Liberty sessions 97, 90 and 94 s, the integration SDC
87 and 77 s, then the views check and the crossing skew report. The views
check (``build/bootes_acs/handoff/check/views.rpt``)::

  PASS views: 15 of 15 present
  PASS netlist: 190 port bits in 25 ports
  PASS netlist ports against the database: same names and directions
  PASS lef ports: every netlist port, same direction
  PASS lef pins: layers and shapes as placed
  PASS lef supply: VDD and VSS on M8 and M9
  PASS lef outline: SIZE 185.760 162.000, die 185.760 162.000
  PASS lef notch: die notch 0.000 0.000 74.304 56.700, obstructed on every layer, 5 layers with exactly the notch
  PASS lef routing obstruction: M1 to M7 over the whole outline
  PASS liberty ss ports (and ss_early, tt, tt_early, ff, ff_early): every netlist port, same direction
  PASS spef: ss, tt, ff from one extraction with ASAP7's single rule set, so they do not differ
  PASS model constraints ss, tt, ff: every name found at the top
  PASS integration constraints func, shift: read alone on the routed netlist at ss, every name found
  PASS timing ss stream_ready (from m_axis_tready) setup: flat 232.7 ps, model 217.9 ps, difference -14.8 ps (tolerance 25 ps)
  PASS timing ss stream_output (to m_axis_tdata[0]) hold: flat 85.0 ps, model 98.0 ps, difference +13.0 ps (tolerance 25 ps)
  PASS timing ff stream_output (to m_axis_tdata[0]) hold: flat 26.8 ps, model 33.3 ps, difference +6.5 ps (tolerance 25 ps)
  views check: 0 failures

(Lines of one kind are joined here; the report prints each.) All 30
comparisons of the models with flat timing (five port paths, setup and
hold, at SS, TT and FF) lie within 14.8 ps, and the ten comparisons of the
integration constraints with the sign-off constraints at SS within 0.7 ps.
The models are pessimistic on every input and optimistic by up to 13.0 ps
on the outputs' hold, which the parent should keep in mind at the stream.

The crossing skew report is copied unedited to ``runs/r14_crossing_skew.rpt``:
51.7 ps (``clk_div2``) and 19.9 ps (``clk_div4``) at SS, 48.0 and 35.1 ps at
FF, the same in both modes, against 80.

Where the time went
-------------------

Synthesis to global routing 53 minutes (synthesis 3, global placement 11,
placement 3, the tree stage 13, its repair and hold repair 7, global
routing with its hold passes 15), detailed routing 40, the ECO 47, fill and
GDS 3, the sign-off run and own checks 28 side by side, the hand-off views
13: about 3 hours 5 minutes from an empty build folder, had no stage
failed.
