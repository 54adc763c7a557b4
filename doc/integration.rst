Integration
===========

Bootes-ACS is one flat level, ``bootes_acs``, built in ASAP7 at ``LAGS`` =
96. The SoC carries two instances, one for each IF band, and each stands
beside the sampler's clock and deserializer block, which fills the notch of
its L-shaped outline. Ports, registers and the behaviour at each port are
given in *Interface*, and the clock generator and the reset sequence in the
*Bootes-ACS specification*, sections Clocks and Resets.

Release 1.0 is signed off (*Release 1.0*): every figure below is from
run r14, its release run, unless another run is named. Release 1.1 adds
the saturation count (``CLIP_COUNT``, ``IRQ_STATUS`` bit 4, ``ID``
0x4143_5302; *Interface*, section Release 1.1 against 1.0) by an ECO on the
routed database of 1.0 (*Saturation count ECO*). It keeps the ports, the
pins and their places, the outline, the grid and the clock tree of 1.0, so
the sections below hold for both releases except where they name 1.1.
Release 1.1 is not signed off: its release run is SIGNOFF OPEN on one
listed goal, ``nets_rerouted`` (*Release 1.0*, section Release 1.1).

Outline
-------

The outline is an L, drawn as a die polygon of six vertices. Its bounding
box is 185.76 x 162.00 um (30,093 um2), and the notch at the lower left,
74.30 x 56.70 um (40% of the width by 35% of the height), belongs to the
sampler's block. The outline was fixed at RTL freeze and no longer follows
the netlist. The core is the L less a margin of 2.16 um, 24,396 um2.
Signals are routed on M2 to M7, and M8 and M9 carry only the supply mesh.

ASAP7's technology LEF defines no overlap layer, so the LEF abstract gives
the bounding box as its size and obstructs the notch on every layer. The
parent floorplan must therefore allow the sampler's block to overlap the
abstract in the notch. Below M8 the whole bounding box is obstructed. On
M8 and M9 the abstract leaves the space between the block's supply stripes
open. The exact L is in the GDS.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 36 34 16

   * - interface
     - ports
     - edge
     - layer
   * - sample
     - ``clk_smp``, ``rst_smp_n``, ``smp_valid``, ``smp_data[15:0]``
     - the notch's two inner edges, from the reflex corner out
     - M4 on the vertical edge, M5 on the horizontal edge
   * - stream
     - ``m_axis_aclk``, ``m_axis_aresetn``, ``m_axis_tvalid``,
       ``m_axis_tready``, ``m_axis_tlast``, ``m_axis_tdata[63:0]``
     - top, in this order from left to right, above the correction and
       ending left of the table
     - M5
   * - APB
     - ``pclk``, ``presetn``, ``psel``, ``penable``, ``pwrite``,
       ``pready``, ``pslverr``, ``irq``, ``paddr``, ``pwdata``, ``prdata``
     - right, in this order from the top down
     - M4
   * - test
     - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - right, below APB after a gap of four pin pitches
     - M4
   * - supply
     - ``VDD``, ``VSS``
     - the mesh over the whole L
     - M8, M9

Signal pins are 0.48 um long and stand on routing tracks at a pitch of
0.384 um along each edge. The sample pins alternate between the two inner
edges, so each edge has a pin every 0.768 um. ``clk_smp`` is the pin
nearest the reflex corner on the vertical edge, which also holds
``smp_valid`` and the odd bits of ``smp_data``. The horizontal edge holds
``rst_smp_n`` and the even bits. The LEF gives every position.

Clocks and port timing
----------------------

.. list-table::
   :header-rows: 1
   :widths: 16 12 34 14 24

   * - clock
     - frequency
     - source
     - insertion limit at SS
     - uncertainty, setup and hold
   * - ``clk_smp``
     - 1.25 GHz
     - the sampler's clock block, at the ``clk_smp`` port
     - 350 ps
     - 25 ps, 10 ps
   * - ``clk_div2``
     - 625 MHz
     - a root clock gate on ``clk_smp``, open every second cycle
     - 420 ps
     - 50 ps, 10 ps
   * - ``clk_div4``
     - 312.5 MHz
     - a root clock gate on ``clk_smp``, open every fourth cycle
     - 420 ps
     - 100 ps, 10 ps
   * - ``m_axis_aclk``
     - 312.5 MHz
     - a ``clk_smp`` flop and buffer under the output pin, rising with
       ``clk_div4``
     - 420 ps, at the pin
     - 100 ps, 10 ps
   * - ``pclk``
     - 100 MHz
     - the control processor, asynchronous to the others
     - none given
     - 300 ps, 10 ps
   * - ``scan_clk``
     - 100 MHz
     - the tester, on the ``clk_smp`` port in shift
     - none given
     - 300 ps, 10 ps

``clk_div2`` and ``clk_div4`` are internal. Every divided rising edge is a
``clk_smp`` rising edge, and all three clocks rise together at every frame
start. ``m_axis_aclk`` has a 50% duty cycle and no load inside the block.
The stream data change after its rising edge at the pins, so the downlink
formatter takes the values from before that edge. At ``LAGS`` = 96 a
spectrum is 48 beats.

The port budgets below are the external delays in the sign-off
constraints. Budgets against ``clk_smp``, ``scan_clk`` and ``pclk`` count
from the clock's mean arrival at the block's own registers (the
constraints name the register nearest that mean), so the parent adds the
block's insertion delay to its side of each path. The stream is timed
against ``m_axis_aclk`` at its output pin, where the forwarded clock leaves
the block.

.. list-table::
   :header-rows: 1
   :widths: 30 22 16 10 22

   * - ports
     - timed against
     - max delay
     - min delay
     - in shift
   * - ``smp_data``, ``smp_valid``
     - ``clk_smp``
     - 280 ps in
     - 30 ps
     - the same, against ``scan_clk``
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tlast``,
       ``m_axis_aresetn``
     - ``m_axis_aclk`` at its pin
     - 1.3 ns out
     - 0
     - 1.3 ns against ``scan_clk``, ``m_axis_aclk`` included
   * - ``m_axis_tready``
     - ``m_axis_aclk`` at its pin
     - 1.3 ns in
     - 0
     - 1.3 ns against ``scan_clk``
   * - ``paddr``, ``psel``, ``penable``, ``pwrite``, ``pwdata``
     - ``pclk``
     - 5.0 ns in
     - 0
     - the same
   * - ``prdata``, ``pready``, ``pslverr``, ``irq``
     - ``pclk``
     - 5.0 ns out
     - 0
     - the same
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk_smp``, ``scan_clk`` in shift
     - 400 ps each way
     - 0
     - 5.0 ns each way
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0 ns each way
     - 0
     - the same
   * - ``test_mode``, ``scan_en``
     - held at 0 in functional mode
     -
     -
     - 5.0 ns in, against ``scan_clk``
   * - ``rst_smp_n``
     - asynchronous
     - 800 ps to its synchronizer
     - no hold check
     - the same
   * - ``presetn``
     - asynchronous
     - 10 ns to its synchronizer
     - no hold check
     - the same

Every input is budgeted as driven by an x4 buffer (``BUFx4_ASAP7_75t_R``),
and every port carries 5 fF of load. The scan ports idle in functional
mode, and their 400 ps keeps them timed there. The crossings between
``pclk`` and the sample side are toggle handshakes inside the block, so
the parent needs no relation between ``clk_smp`` and ``pclk``.

Resets
------

``rst_smp_n`` resets the three sample clock domains together and
``presetn`` resets the pclk domain. Both are asynchronous and active low,
and either may be asserted alone. Each enters a two-flop reset
synchronizer, and every register takes its reset synchronously, so each
clock must run while its reset is low. A reset shorter than one period of
its clock can be missed.

When the synchronized sample reset asserts, the sample side's internal
reset asserts at once. The root clock gates keep running for four more
``clk_smp`` edges, which hold one ``clk_div4`` and two ``clk_div2`` rising
edges, and then close for at least four cycles however short the reset
was. ``clk_div2``, ``clk_div4`` and ``m_axis_aclk`` therefore stop low, and
no rising-edge interval is ever shortened. ``m_axis_aresetn`` falls on the
``clk_div4`` edge of that run-on. After ``rst_smp_n`` rises the gates
restart at a frame start, and the internal reset is held sixteen more
``clk_smp`` cycles, so that every register of the three domains leaves
reset on one frame start, E0, which is the first dump frame.
``m_axis_aresetn`` rises at E0 with ``m_axis_aclk``. From the rising edge
of ``rst_smp_n`` to E0 there are two synchronizer cycles, seven cycles of
run-on, the restart and sixteen cycles of held reset, about 26 ``clk_smp``
cycles (21 ns).

At power-up the root gates and the forwarded clock's flop are unknown until
the run-on has closed the gates, a few ``clk_smp`` edges into the reset.
The divided domains then take the reset only on their own edges in the
sixteen cycles before E0 (four ``clk_div4`` edges), and ``m_axis_aresetn``
is unknown until the first of them. The formatter must hold its own reset
until it sees ``m_axis_aresetn`` high on a rising edge of ``m_axis_aclk``.

``presetn`` sets the pclk registers to their reset values, and ``pready``
stays low until two ``pclk`` cycles after ``presetn`` rises.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - reset alone
     - ports during the reset
     - first access after it
   * - ``rst_smp_n``
     - Samples are ignored. ``m_axis_aresetn`` and ``m_axis_tvalid`` are
       low and ``m_axis_aclk`` is stopped low. A spectrum being sent is cut
       and never resumed. APB register accesses work as usual, and table
       accesses fail with ``pslverr`` (*Interface*, section APB).
       ``STATUS.SMP_RESET`` reads 1, and the status registers read 0 until
       a new snapshot arrives. ``CTRL``, ``INT_ROUNDS`` and the table keep
       their contents.
     - Samples count from E0. The first beat after ``m_axis_aresetn``
       rises is the first beat of a spectrum, and an enabled block starts
       again with a flush round. A table access may still fail with
       ``pslverr`` until ``STATUS.SMP_RESET`` reads 0, and completes
       normally from the first ``pclk`` cycle after that.
   * - ``presetn``
     - ``pready``, ``pslverr`` and ``irq`` are low, so a transfer started
       now waits. The stream finishes a spectrum being sent. The sample
       side keeps its counts and the table keeps its contents.
     - A waiting transfer completes normally once ``pready`` can rise, and
       the first transfer after that behaves as any other. The reset
       values (``ENABLE`` = 0) are sent to the sample side, so integration
       stops at the next decision point until software enables it again. A
       new snapshot restores the status registers.

Power grid
----------

.. list-table::
   :header-rows: 1
   :widths: 14 46 20 20

   * - layer
     - use
     - width (um)
     - pitch (um)
   * - M1, M2
     - cell rails, on the rows
     - 0.018
     - 0.54
   * - M5
     - vertical straps over the core
     - 0.12
     - 5.4
   * - M5
     - straps over each SRAM, crossing its M4 supply stripes
     - 0.12
     - 2.16
   * - M6
     - horizontal straps
     - 0.288
     - 5.4
   * - M7
     - vertical straps joining M6 to the mesh
     - 0.544
     - 10.8
   * - M8
     - horizontal mesh, supply pins
     - 1.6
     - 10.8
   * - M9
     - vertical mesh, supply pins
     - 1.6
     - 21.6

Every pitch of M5 to M9 holds one ``VDD`` and one ``VSS`` stripe. The
block's supply pins are its M8 and M9 stripes, and the parent's grid
connects to them on those layers. M8 went to half the M9 pitch after the
banks along the top edge saw 4.31% of drop in run r09.

Static IR drop is limited to 3% on each rail. The sign-off run of r14
measured 1.89% (13.2 mV, at bank 2) on ``VDD`` and 1.64% (11.5 mV, at bank
5) on ``VSS``. The analysis fed each net at the block's nine M9 pin shapes
and took the power of the typical corner with the activity of the workload
run (45.6 mW in all), 1.5 mW for each bank and 0.4 mW for the table, so
the figures are estimates.

In the SoC the block's drop and the parent's drop add, so the 3% limit is
shared between the two levels. The parent must keep its own drop at the
block's supply pins below 3% less the block's own. With the figures of run
r14 that is 1.10% on ``VDD`` and 1.35% on ``VSS`` (rounded down).

Test
----

Every flop is scanned, in eight chains of at most about 1,200 flops.
Chains 0 to 6 hold the sample-side flops, taken in the order ``clk_smp``,
``clk_div2``, ``clk_div4`` and split evenly, with a lockup latch wherever a
chain passes from one domain to the next. Chain 7 holds the ``pclk``
flops. No chain mixes the two sides, and no chain ends on a synchronizer's
first stage. ASAP7's scan flop has only an inverted output, so the data
are inverted at every stage. Every scan input passes a buffer at its port.
Run r14 stitched 8,300 flops (chains 0 to 6 of 1,105, chain 7 of 565) and
flushed and checked every chain of the routed netlist with no mismatch.
The ECO of 1.1 puts each of its 36 new flops into a chain of its own clock
just ahead of a flop of that clock, never as a head or a tail, so chains 5,
6 and 7 hold 1,115, 1,121 and 575 flops in 1.1.

.. list-table::
   :header-rows: 1

   * - signal
     - functional
     - shift
   * - ``test_mode``
     - 0
     - 1
   * - ``scan_en``
     - 0
     - 1
   * - ``clk_smp`` port
     - ``clk_smp``, 1.25 GHz
     - ``scan_clk``, 100 MHz, shifting chains 0 to 6
   * - ``pclk``
     - 100 MHz
     - 100 MHz, shifting chain 7

``test_mode`` is the test enable of the two root clock gates, so in shift
every sample-side domain runs on ``scan_clk`` through them. ``scan_en`` is
the test enable of every other clock gate. In shift ``m_axis_aclk``
carries its flop's scan data and is no clock. Only shift is a timed test
mode of this release.

Hand-off views
--------------

``make handoff`` writes the views from the routed database into
``build/bootes_acs/handoff/`` and then checks them. The check finds every
view, compares the ports of the netlist, the LEF and the models, holds the
outline to an L, and compares the model's timing on the port paths with
flat timing of the routed netlist at each corner, within 25 ps, on five
named port paths (a sample input, a stream output, ``m_axis_tready``, an
APB input and an APB output), setup and hold. The routed database and its
DEF stay in the build's final stage. The views of the release are those of
run r14 (*Release 1.0*). ``make signoff`` writes the views of 1.1 from the
ECO's database into ``build/bootes_acs_sat/handoff/``, with the same
contents and check.

.. list-table::
   :header-rows: 1
   :widths: 14 30 56

   * - view
     - files
     - contents
   * - GDS
     - ``bootes_acs.gds``
     - the routed and filled layout. The kit gives the SRAMs no layout, so
       their cells are empty
   * - LEF abstract
     - ``bootes_acs.lef``
     - bounding box, signal pins, ``VDD`` and ``VSS`` on M8 and M9, and the
       obstructions described under Outline
   * - Liberty
     - ``bootes_acs_ss.lib``, ``_tt.lib``, ``_ff.lib``;
       ``bootes_acs_ss_early.lib``, ``_tt_early.lib``, ``_ff_early.lib``
     - timing model at each corner from the routed database with its
       extracted parasitics and the functional constraints, written one
       corner to a session; the early model beside each holds the
       clock-to-output delays of the earliest paths
   * - netlist
     - ``bootes_acs.v``, ``bootes_acs.pg.v``
     - without supplies and without decap, filler and tap cells, and with
       supplies and every cell
   * - SPEF
     - ``bootes_acs_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - the routed parasitics. The kit has one extraction rule set, so the
       three files are the same extraction
   * - SDC
     - ``bootes_acs_func.sdc``, ``bootes_acs_shift.sdc``
     - the sign-off constraints of each mode, recorded as the timer read
       them on the routed database at SS and FF, with every name resolved
       and every exception keeping its written reason

Each model carries the block's on-chip variation. OpenSTA's
write_timing_model writes nominal delays and, for each output, only the
latest path's clock-to-output delay; the hand-off script then moves each
input's setup and hold constraint and each clock-to-output delay to the
figures that the same paths have under the sign-off derates (5%, 10% on
the SRAMs), the late model to the latest paths and the early model to the
earliest. The parent reads the early model with ``read_liberty -min`` and
the other with ``-max``, and does not derate the model's arcs again
(``set_timing_derate -cell_delay 1.0`` on the block's instance, early and
late, as the model's header lists). The clock pins' clock-tree-path arcs
stay nominal. The divided clocks are internal to the model, so every arc counts
from a ``clk_smp`` edge. The forwarded clock is left out of the model, and
the parent defines ``m_axis_aclk`` on the model's pin and gives the stream
paths a multicycle of 4 for setup and 3 for hold between ``clk_smp`` and
``m_axis_aclk``, as the model's header lists. Gate-level simulation needs
the SRAM behavioural models that the block's testbench uses
(``rtl/models``), because the kit's own models are unusable.

The SRAMs have typical Liberty only, which the block uses at every corner
with a 10% derate. Every timing figure through the banks and the table,
in the sign-off results and in the Liberty models, is therefore an
estimate. So are the macro powers, which are fixed at 1.5 mW for each
bank and 0.4 mW for the table, and the IR drop and the total power that
rest on them (45.6 mW of power at the typical corner in run r14).

Known limits
------------

Release 1.0 has no open item in its sign-off: ``signoff/pending`` is
empty. Its smallest margins, all measured in run r14, are hold at FF
(+4.6 ps, in both modes), ``scan_clk`` skew in shift (77.2 ps at SS
against 80) and ``m_axis_aclk`` at its pin (393.6 ps at SS against 420).
A parent that times the block flat should allow a few ps of hold inside
it beyond what the block's own run shows.

The block is larger than planned, with 80,609 cells routed against about
50,000 planned, inside the fixed outline. Five mutants of the sign-off
draw survive with the bars met. The RTL comparison rests 115 of 26,341
compare points on random simulation, and compares the functional mode
only. Shift is the only timed test mode, and no capture mode is defined.
