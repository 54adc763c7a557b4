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

.. image:: r07_placement.png
   :alt: the placement under the first pass, cells coloured by unit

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

Clocks after global routing
---------------------------

``scripts/check_clocks.tcl`` on the global-routed database, with global-route
parasitics and one corner a session. Arrivals are late arrivals from the
clock port with the 5% derate.

.. list-table::
   :header-rows: 1

   * - figure
     - func, SS
     - func, FF
     - plan
   * - clk_smp insertion, mean and greatest (ps)
     - 404, 421
     - 235, 250
     - at most 350
   * - clk_div2 insertion, least to greatest (ps)
     - 413 to 561
     - 233 to 334
     - at most 420
   * - clk_div4 insertion, least to greatest (ps)
     - 415 to 510
     - 227 to 294
     - at most 420
   * - region registers' clk_div2 leaves after their clk_smp launch (ps)
     - 33 to 107
     - 10 to 62
     - 0 to 60
   * - pclk skew (ps)
     - 8.1
     - 6.8
     - at most 80

The check counts the divider's lockup latch among the clk_smp sinks, so its
clk_smp skew (381 ps at SS) and its tree line fail on a latch that is
clocked ahead of the tree by design; the check sets apart the divider flops
but not yet that latch. In ``shift``, the check reports that 5,909 clock
pins see no clock with ``scan_en`` at 1 and measures with it at 0.

Detailed routing
----------------

Detailed routing (``flow/detail_route.tcl``, 12 threads) stopped 12 minutes
in, during its first pass:

::

  Failed to find a path between pin u_merge.g_bank\[4\].u_bank.u_macro/wmask_in[13] and source aps:
  [ERROR DRT-0255] Maze Route cannot find path of net net255 in worker of routeBox ( 111720 151620 ) ( 115710 155610 ).
  [ERROR DRT-0255] Maze Route cannot find path of net u_merge.bank_read_data\[223\] in worker of routeBox ( 111720 143640 ) ( 115710 147630 ).

Both nets reach pins on the right edge of bank 4, which stands at MY
(x 108.38 to 114.46 um) and faces bank 5 across a channel of about 9.5 um
that carries the pins of both banks. The two pins are 24 nm squares on M4 at
the bank's edge. The bank's own M5 straps stand 1 um inside the edge, and
no standard cell lies in the channel above y = 140 um, so neither blocks the
pins directly. The router had warned for every bank pin before it started:

::

  [WARNING DRT-0418] Term u_merge.g_bank\[0\].u_bank.u_macro/raddr_in[0] has no pins on routing grid

(1,000 such lines, 152 for each bank, before the message limit). The banks
stand at y = 140.670 um, which puts their pins 30 nm off the 48 nm M4 track
grid (offset 12 nm); the table RAM at y = 136.080 um is on it. A bank origin
on both a row and the M4 grid must lie on every eighth row (2.16 um). Moving
the banks down to 140.400 um was tried on the floorplan alone: the power
grid then left a 0.42 um channel above the banks that it could not repair
(``PDN-0179``), so that change was withdrawn. The next pass must align the
bank pins to the tracks and keep the grid whole, for instance with the
banks on 142.560 um and a smaller halo above them, or with ``place_macro``.
No GDS and no sign-off run exist from this pass.

Scan shift on the global-routed netlist
---------------------------------------

``make scan-shift SCAN_ODB=build/bootes_acs/grt/bootes_acs.odb`` traced all
eight chains through the clock tree and the hold buffers and shifted two
patterns through them (626 s):

::

  trace: 8304 scan flops, 8304 on chains, 0 flops without scan
  scan shift: chain 0  clk_smp  length 1106  non-inverting  X flushed 1106  checked 1107  mismatches 0  X after flush 0  moved while idle 0  PASS
  scan shift: chain 7  pclk     length  565  inverting      X flushed  565  checked  566  mismatches 0  X after flush 0  moved while idle 0  PASS
  scan shift: PASS, 8 chains

The netlist is not the routed one, which this pass did not reach.
