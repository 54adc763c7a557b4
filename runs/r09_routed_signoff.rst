Second full pass: banks on the tracks, detailed routing, first sign-off
=======================================================================

The flow was run from synthesis to GDS on the frozen RTL (commit 4498abd)
with the flow files of the commit that adds this record (the floorplan of
e80dc83; the tree stage sizing the clock generator cluster before it is
legalized; fillers in every threshold flavour and the fixed GDS rule), in
the working tree and not from a clean checkout. ``flow/eco.tcl`` did not
feed the GDS. Then ``signoff run`` judged the GDS and the final database,
and ``scripts/own_checks.sh`` ran every own check on them.

Bank pins on the tracks
-----------------------

Run r07 stopped in detailed routing because every bank pin lay 30 nm off
the M4 track grid. ``flow/floorplan.tcl`` now searches, from the core's top
edge down, for the highest row on which a macro's M4 pins all lie on M4
tracks; rows (270 nm) and tracks (48 nm, offset 12 nm) meet every 2.16 um.
The banks stand at y = 142.560 um, their tops 0.48 um under the core's top
edge, and the table stays at 136.080 um. The power grid was built without a
message (the move to 140.400 um in r07 had left a 0.42 um channel,
``PDN-0179``). The floorplan check now misses any macro pin off the
tracks; its bad-input test moves one bank down a row and sees all 150 of its
M4 pins missed, and the r07 database gives the same miss for each bank.
The router printed no ``DRT-0418`` line.

Figures by stage
----------------

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - utilization
     - setup WNS at SS (ps)
     - hold at FF
   * - placement
     - 75,321
     - 48.4%
     - clk_smp +51.5, clk_div2 +71.8, clk_div4 +113.6 (ideal clocks)
     -
   * - tree and setup repair
     - 76,657
     - 49.8%
     - clk_div2 +23.7, clk_div4 +10.6; clk_smp -146.1 on the path into ``u_clkgen.div4_q_reg/SI`` (see the sign-off run below)
     - 2,445 endpoints failing, worst -154.3 ps; 4,734 hold buffers, then +5.0 ps
   * - global routing and repair
     - 81,404
     - 51.2%
     - clk_div2 +5.3, clk_div4 +10.3; clk_smp -176.6 on the same path
     - 370 failing, worst -13.6 ps; 373 hold buffers, then +4.8 ps
   * - detailed routing, fill, extraction (flow's own report)
     - 81,404 without fillers
     -
     - clk_div2 +1.9, clk_div4 +76.5, clk_smp +65.1
     -

Global routing had no overflow (20.4% of the M2 to M7 resources used).
Detailed routing (12 threads) took 86 minutes and seven iterations, with
19,337, 2,453, 1,332, 29, 2, 2 and 0 violations, and ended with 0
violations and 427,351 um of wire (M2 127,118, M3 183,742, M4 82,738, M5
19,726, M6 12,814, M7 1,209 um); ``check_antennas`` found nothing (the kit
has no antenna rules). Its peak memory was 27.6 GB.

The finish stage first stopped in ``filler_placement`` with ``DPL-0050 No
fillers found for RVTN``: the placer gives each gap the implant of its
neighbours, and only the LVT fillers had been listed. The fillers and
decaps of all three flavours are now given. The GDS rule then stopped
because KLayout takes the format from the name (``.gds.new``); it now
writes ``bootes_acs.new.gds`` and renames it.

.. image:: r09_layout.png
   :alt: the routed bootes_acs, metal 3 to 7, with the bank band along the top edge

The picture is the routed GDS drawn by ``flow/layout_image.py`` (``make
layout-image``), metal 3 to 7 only: the band of banks and the table along the
top edge, the M7 straps of the grid, and the notch at the lower left.

Hold ECO on the routed database
-------------------------------

``flow/eco.tcl`` was written as a stage after routing: a fast-corner session
with parasitics extracted from the routed wires, hold repair with a 5 ps
margin, legalization of the new and resized cells only, the wires of their
nets destroyed, incremental global routing and ``detailed_route``. The
extracted wires gave a worst hold slack of -4.38 ps at FF (125 endpoints
failing); repair added 112 hold buffers and reached +5.0 ps. Detailed
routing then reported 863,492 violations 40% into its first iteration, at
30 GB, and was stopped: it was routing against the whole design, not only
the changed nets. The stage is not in the chain to the GDS, and the database
signed off below has no ECO.

Sign-off run
------------

``signoff run signoff/bootes_acs.toml -j 8 --record`` on this database and
GDS (signoff 1.6d; log in ``build/signoff/bootes_acs``):

::

  PASS  lock, placement, design, size, grid, equiv, parasitics, corners,
        coverage, lvs, power, bench, constrained, sdc, routing, gatesim,
        drc, mutants
  FAIL  structure    fail unread_input: paddr[0], paddr[1], penable
  FAIL  electrical   fail slew/func/SS: 3 pins over; worst place2612/A 0.3283 ns (at most 0.32)
                     fail slew/shift/SS: the same pins
                     fail port_buffers: scan_in[0], scan_in[1]
  FAIL  slack        fail setup/func/SS: -0.11602 ns, scan_in[0] to u_clkgen.div4_q_reg/SI
                     fail hold/func/SS: -0.012084 ns, scan_in[1] to g_group[3].u_group.g_lag[0].u_lag.acc_q[13]_reg/SI
                     fail setup/func/TT: -0.010839 ns, hold/func/TT: -0.003601 ns (the same paths)
                     fail hold/func/FF: -0.004378 ns, dump_q[8] to u_merge.g_region[0].held_q[8]; 6 endpoints
                     fail hold/shift/SS: -0.027748 ns, hold/shift/TT: -0.014822 ns (scan_in[1])
                     fail hold/shift/FF: -0.018514 ns, u_correct.done_toggle_reg to u_dump_ctrl.done_q_reg
  FAIL  crossings    synchroniser entries: a clear between stage 1 and stage 2 not under gated_by;
                     the shift-mode reset entry matches nothing
  FAIL  clocks       fail tree/func, tree/shift: clk_smp drives 3 registers with no tree between
                     fail port_skew/func/SS/clk_smp: 0.31594 ns (at most 0.04), u_clkgen.div4_q_reg/CLK
                     (and at TT 0.2348 ns, at FF 0.18865 ns)
  FAIL  ir           fail drop/VDD: 4.3137 % (at most 3), 30.2 mV at u_merge.g_bank[3].u_bank.u_macro

  FAIL  rtl          fail registers: 913 of 8694 registers' next states differ from the RTL:
                     u_correct.above[32], u_correct.beat_count_q[0], ... and 908 more
                     fail macros: 2 of 922 macro inputs differ from the RTL:
                     u_readout.u_table.u_macro/ce_in, u_readout.u_table.u_macro/we_in
                     note: 6 registers of the final netlist have no partner: scan_chain0_lockup1,
                     scan_chain4_lockup1, scan_chain5_lockup1, u_correct.state_q[2]_reg,
                     u_correct.state_q[3]_reg and 1 more
  N/A   frozen, antenna, rebuilt, levels, faults; record (16 figures written to runs/signoff.csv)
  figures: ... power_mw=43.606 period_ns=0.8 setup_slack_ns=-0.11602 hold_slack_ns=-0.027748 ...
  SIGNOFF FAIL bootes_acs (not signed off): 21 passed; failed: rtl, structure, crossings, ir,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

With the configuration fixed and every remaining miss listed in
``signoff/pending``, a second ``signoff run signoff/bootes_acs.toml -j 8``
on the same database and GDS gave:

::

  PASS  lock, size, design, structure, grid, crossings, equiv, parasitics,
        corners, coverage, lvs, bench, macros, constrained, exceptions, sdc,
        power, routing, gatesim, drc, mutants, goals, record (18 of 18 figures
        within 2% of runs/signoff.csv)
  OPEN  electrical, slack, clocks, ir, rtl
  SIGNOFF OPEN bootes_acs (not signed off): 24 passed; open: rtl, ir, slack,
  clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Diagnosis of each miss, and what follows from it:

* ``structure`` and ``crossings`` were configuration: the register file
  does not read ``paddr[1:0]`` or ``penable`` by design (Bootes-ACS
  interface, APB), the synchronizers' stages are cleared by the sample reset
  copies and the link resets, and the shift-mode reset entry could match
  nothing because shift mode is not searched. With the ``[[allow]]`` entry,
  the clears under ``gated_by`` and the entry removed, ``signoff run --only
  structure,crossings`` passes both (7 of 7 items each).
* ``setup/func``, ``clocks:port_skew`` and ``electrical:port_buffers`` have
  one cause: the stitcher connects ``scan_in[0]`` and ``scan_in[1]`` straight
  to their first flops, and chain 0 begins with the divider flops, which are
  clocked from the port ahead of the tree. The port budget counts from the
  tree, so the scan input arrives after their early edge, and they count as
  port registers 316 ps ahead of the others. The next pass buffers every
  scan port after stitching and moves the divider flops inside chain 0,
  behind a tree-clocked flop and ahead of their lockup latch.
* ``clocks:tree``: the plan clocks the divider flops and their lockup latch
  from the port's net; one clock buffer of their own after the port gives
  them a tree of one level.
* Hold: the port paths (``scan_in[1]``) miss at SS and TT, where the tree
  is slowest, because the flow repairs hold at FF only; the internal misses
  at FF are 4 to 19 ps, where the global-route margin of 5 ps did not
  survive extraction. The next pass repairs hold on the port paths at SS as
  well, and needs a working ECO or a larger margin.
* ``slew``: three placement buffers 1 to 8 ps over the 320 ps limit; the
  flow runs no slew repair after global routing.
* ``rtl``: synthesis re-encodes the two state machines
  (``u_correct.state_q`` and ``u_readout.table_state_q``) one-hot, as its
  log says (``Recoding FSM ... mapping auto encoding to one-hot``), so the
  check finds no partner for their registers and every register they steer
  differs. The routed netlist is proved equal to the synthesized one
  (``equiv``) and passes the bench (``gatesim``); the next pass synthesizes
  without state re-encoding.
* ``ir``: the banks sit at the core's top edge and are fed from their M4
  stripes through M5 straps at a 2.16 um pitch to the M6 straps; the macro
  grid needs more metal over them.

Own checks on the routed database
---------------------------------

``scripts/own_checks.sh``, with SPEF from ``flow/finish.tcl``:

::

  PASS  fourstate (95 s)
  PASS  fourstate_faults (146 s)
  PASS  latency (52 s)
  PASS  design_place (5 s)
  PASS  design_final (13 s)
  PASS  targets_faults (40 s)
  OPEN  clocks_func_ss, listed in signoff/pending
  OPEN  clocks_func_ff, listed in signoff/pending
  OPEN  clocks_shift_ss, listed in signoff/pending
  OPEN  clocks_shift_ff, listed in signoff/pending
  PASS  clocks_faults (682 s)
  PASS  scan_shift (628 s)
  PASS  scan_shift_faults (486 s)

The clock check now lists the divider's lockup latch with the divider
flops, ahead of the tree, and counts it in no domain's skew (r07 counted it
among the clk_smp sinks, with 381 ps of skew on the global routes); the
clk_smp skew below is with the latch set apart. Its bad-input test still
catches both of its planted faults.

Clock figures from ``scripts/check_clocks.tcl`` (late arrivals from the
clock port, ps):

.. list-table::
   :header-rows: 1

   * - figure
     - func, SS
     - func, FF
     - limit
   * - clk_smp insertion
     - 389.7
     - 234.6
     - 350
   * - clk_div2 insertion
     - 514.9
     - 297.1
     - 420
   * - clk_div4 insertion
     - 459.4
     - 262.7
     - 420
   * - skew within clk_smp, clk_div2, clk_div4
     - 55.9, 134.7, 74.4
     - 42.2, 86.5, 53.7
     - 80
   * - clk_div2 leaves after clk_smp at the crossing flops
     - 12.7 to 109.0
     - -17.5 to 56.2
     - 0 to 60
   * - clk_div4 leaves after clk_smp at the crossing flops
     - 28.3 to 96.5
     - 5.2 to 50.7
     - 0 to 60

In shift, ``scan_clk`` skew is 134.7 ps at SS and 86.7 ps at FF, and the
divided leaves come up to 89 ps before the clk_smp leaves at SS.

The clock tree's path to a region register at SS (tree stage, placement
parasitics) shows where the divided clocks' time goes: 28 ps to the port,
75 ps in the divider flop (``SDFHx4``), 24 ps in the inverter, 40 ps in the
``BUFx4`` wrapper, 38 ps in the bypass mux, then five levels of tree (213
ps) to the leaf, 418 ps in all. The clk_smp path to a dump register has the
four-buffer delay chain (140 ps) that brings its leaves near the divided
ones, then six levels (226 ps). Shorter divided trees (fewer levels below
the roots) are the way to both insertion limits; the delay chain then
shrinks with them.

Scan shift through all eight chains passes on the routed netlist (8,304
flops, 621 s).
