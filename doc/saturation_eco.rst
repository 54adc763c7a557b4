Saturation count ECO
====================

Release 1.1 adds the saturation count of :doc:`specification` (section
Normalization and correction) to the signed-off layout of release 1.0 as a
functional ECO. The ports, the outline, the pins and the clock tree of 1.0
stay as they are. The RTL, constraints and flow scripts of 1.0 are not
edited, so ``make`` still rebuilds and signs off release 1.0. Every change
of the ECO is a patch in ``eco/`` that ``make`` applies to a copy of the
project's files under ``build/``.

Register plan
-------------

The change adds registers in three units and changes the next-state logic
of a few others. No new clock gate, clock or port is needed.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - unit
     - registers
     - change
   * - ``acs_correct``
     - ``difference_clip_q``
     - step 2 saturated, taken with ``difference_q`` on the datapath clock
   * -
     - ``gain_clip_q``
     - the same flag one stage later, beside ``gain_low_q`` and
       ``gain_high_q``
   * -
     - ``clip_count_q[7:0]``
     - on the ungated clk_div4, cleared at reset and at the start of each
       spectrum, incremented when a lag leaves the gain stage
       (``gain_valid_q``) with the flag set or with step 4 saturated
   * -
     - ``last_clip_q[7:0]``
     - taken at the done edge with the other ``last_*`` values, on the
       status clock gate
   * - ``acs_bridge``
     - ``status_held_q``, 8 more bits
     - the count joins the held snapshot and its output
   * - ``acs_regs``
     - ``clip_count_q[7:0]``
     - captured with the other status registers, cleared by the link reset
   * -
     - ``irq_status_q[4]``, ``irq_enable_q[4]``
     - the ``CLIP`` bit and its enable
   * -
     - ``irq_q``, ``prdata_q``, ``pslverr_q``
     - new next-state logic: the fifth interrupt bit, the read of 0x058
       and of bit 4, 0x058 no longer failing, and ``ID`` 0x4143_5302

The step 2 flag is the condition under which the normalization already
selects a bound, ``~product_fits | norm_over_q``. ``norm_over_q`` is set
only where a bit of ``S`` at or above ``e + 5`` differs from its sign,
that is ``S >= 2^(e+5)`` or ``S < -2^(e+5)``, for which the exact ``r`` is
beyond the bound, so the flag is exact. The step 4 flag is the condition under which
``corrected`` selects a bound.

The snapshot is sent when one of its values changes. The bridge leaves the
count out of that comparison, because the count changes only on the done
edge, on which ``spectrum_count`` changes too. The comparison and the
load of the 300 existing snapshot bits are then unchanged, and only the 8
new bits are added.

The interrupt bit is set when ``status_capture`` and ``status_valid_q``
hold, the captured spectrum count differs and the captured clip count is
not 0, exactly as the other four bits are set from their counts. It is
cleared by a write of 1 unless a snapshot sets it in the same cycle.

ECO method
----------

No tool computes a functional patch. The logic of the new registers is
copied from a synthesis of the patched RTL into the final database of 1.0,
cut wherever a net of 1.0 already gives the same function. The changed
registers keep their next-state logic of 1.0, and a small front
(``eco/sat_fronts.v``) before each D input selects the new terms only for
the new address and the changed bits. The same file gives the logic of the
new registers of ``acs_regs`` and ``acs_bridge``, written over terms that
1.0 already has. Each step is a stage of ``make``
after the ``final`` stage of 1.0, with its database saved, and each runs
again only when the content of its inputs changes.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - stage
     - work
   * - ``sat-src``
     - copies the project into ``build/bootes_acs_sat/src``, applies the
       patches of ``eco/`` in order (model, RTL, bench) and checks the
       copy's case files against its model. ``flow/eco_design.py`` writes the
       copy's design description with paths from the project's root
   * - ``sat-synth``
     - the flow's own synthesis script on the patched RTL
   * - ``sat-cones``
     - ``flow/eco_cones.py``: the registers of the two synthesized netlists
       are matched by name. Every register, macro input and output is
       compared over 2\ :sup:`18` random values of the registers and inputs,
       and every register of a unit that changed is then proved in Yosys
       (``equiv_simple``), because a random value can miss a rare condition
       such as one address. A register whose next state differs is changed,
       and every changed register must have a front. The fronts are
       synthesized on their own, compared with the new netlist under the
       random values, and proved equal to it with the next state of 1.0 as
       their input. The cone of a register that only the new netlist has is
       taken back to registers and ports, but cut at any net that a gate of
       1.0 still in the routed layout already drives, where the two are
       proved equal
   * - ``sat-edit``
     - ``flow/eco_edit.tcl`` on the final database of 1.0: the cones'
       cells go in under the prefix ``eco_`` of their unit, the changed
       registers take their fronts, and any gate of 1.0 that then drives
       nothing is removed. Where new logic reads a net of 1.0, its loads hang
       behind a buffer of their own (``eco_isolate_*``), so that the
       released paths through that net keep their load. A new register becomes a scan flop on the leaf
       clock net of a register of its own clock and goes into that
       register's chain just ahead of it, never as a chain's head or tail.
       The fill is taken out, every cell of 1.0 is locked, and the
       legalizer places the new cells in free sites. The stage writes the
       chain report of the ECO
   * - ``sat-repair``
     - ``flow/eco_repair.tcl`` at the fast corner, in func and then in
       shift: with every unchanged net of 1.0 held, the hold misses of the
       changed nets' paths within the margin are repaired by buffers
       (``eco_hold_*``), which are placed with every other cell locked. No
       cell of 1.0 may change its master
   * - ``sat-route``
     - ``flow/eco_route.tcl``: each changed net is made again under its own
       name, so that the incremental global route gives it new guides, and
       its wires go. The scope ``SAT_ROUTE_SCOPE`` (section Routing) says
       which nets of 1.0 whose kept wires could stop the router lose their
       wires too; the router routes them and the changed nets among the
       other wires of 1.0. Scope ``held`` instead routes in a scratch
       session with every other wire held as special wiring (section
       Routing, Held route). Should that route stop or end with
       violations, the stage keeps its log and report under the scope's
       name (``route_SCOPE.log``, ``reports/route_SCOPE.rpt``) and routes
       the next scope of ``SAT_ROUTE_FALLBACK`` in a new session, and its
       route report names the failed scopes in its first line. Up to
       release run r21 the stage also read timing at global route
       (``reports/timing_global_route.rpt``); that read gave wires only to
       the nets that its session routed and is no longer made (section Hold
       margin of the new paths)
   * - ``sat-final``, ``sat-gds``
     - fill, database, netlist and parasitics by the ``final`` stage script
       of 1.0, and the GDS

The sign-off configuration ``signoff/bootes_acs_sat.toml`` includes the
locked limits of 1.0 unchanged. Its ``[frozen]`` table starts from the final
database of 1.0 and keeps the ports, pins, pin order, outline, placement
and clock tree, with the added and removed cells named under ``except``.
The equivalence check compares the final netlist with the synthesis of the
patched RTL, and the RTL check with the patched RTL.

Routing
-------

Routing only the changed nets among the wires of 1.0 stopped twice in run
r15 with ``DRT-1231`` (a pin without an access point) on the scan input of
``u_merge.g_region[0].held_q[53]_reg``, which no change touched, the second
time after every cell within 3 um had lost its wires. Run r16 read the
database that the router was given and found the cause, which lies in 1.0's
wires and the router, not in the ECO:

- when the router cuts a segment at a gcell edge, it writes the end as a
  wire end without extension on the pin shape, which need not be at the
  pin's access point;
- reading the database back, a repair pass takes that pin into every worker
  whose box holds the cut, and ``FlexDRWorker::initNet_term_helper`` stops
  with ``DRT-1231`` when the box holds none of the pin's access points.
  Workers are 7 gcells square at offsets of 0 to -6 gcells, so whether a
  pass meets such a pin depends on where its violations lie;
- the routed and final databases of 1.0 already hold such cuts (seven pins
  that no stored access point of their master can reach from some worker,
  the pin of run r15 among them), so the stop does not depend on the ECO.
  Fill is not involved: the cells of the pin's neighbourhood and the fill
  were listed and none covers an access point.

``flow/stale_access.tcl`` lists every cut where a kept wire of a pin's
own net ends without extension on the pin shape and a worker position
holds the cut without the pin's chosen access point
(``flow/route_probe.tcl`` prints the list for any database).
``FlexDRWorker::initNet_term_helper`` looks for every access point of the
pin's class, the instance's own pin access index; the database's Tcl and
Python interfaces give those only as an opaque vector, so the stage can
read the chosen point of each instance, or every point stored for the
master pin over all classes and orientations, a superset. Which of the
nets with such cuts lose their wires with the changed ones is the route's
scope (``SAT_ROUTE_SCOPE``, with ``SAT_ROUTE_FALLBACK`` tried in order in
new sessions when a route fails):

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - scope
     - nets routed again besides the changed ones
     - seen
   * - (none)
     - none
     - run r15: ``DRT-1231`` twice, on a pin no change touched
   * - ``narrow``
     - the nets of pins that no stored point of their master reaches from
       some worker over the cut (7 on the repaired database)
     - run r19.1: ``DRT-1231`` in the third pass on a pin of the stale
       set that stored points of other classes reach
   * - ``local``
     - those, and the nets of every cut within one worker of the changed
       nets' guides (448)
     - run r19.2: 3,968 violations after the first pass, stopped by hand
       in the second, not seen to the end
   * - ``stale``
     - the nets of every cut (1,818)
     - release runs r18, r20, r21 and r23: clean after 7, 5, 5 and 7
       passes (1,890, 1,899, 1,899 and 1,909 nets rerouted); the release's setting
   * - ``all``
     - every net, from its guides
     - release 1.0's own ECO stage
   * - ``held``
     - no net's wire is given to the router: every net outside the route
       set is special wiring. The route set is the changed nets and the
       held nets released by rule (Held route, below)
     - run r22: the 80 nets of 1.0 whose M2 wires touch the new scan
       flops must move, so 402 nets or more, over the goal before routing

In run r19.1 the first pass left 2,015 violations across the die, not only
beside the new wires, so the second and third passes opened workers far
from them; the cut that stopped it lay more than one worker from any
changed net's guides.

The nets of the cut pins count as rerouted, so ``nets_rerouted`` comes to
the changed nets plus those, over its goal of 400 in every scope that has
routed clean, and stays in ``signoff/pending`` with this cause.

Held route
~~~~~~~~~~

Scope ``held`` follows the ECO notes of the sign-off tool's help: the
stage's session removes the changed nets' wires and writes the repaired
design as a DEF; a scratch session (``flow/eco_route_held.tcl``) reads the
technology and cell LEFs, the macros' LEFs and that DEF, makes every net
outside the route set special with each shape of its wire (segments,
vias and the router's patches) as a special box, routes the route set
(global route, then detailed route), and writes the routed wires as the
wire encoder's steps. The stage builds those wires anew in the repaired
database; no other wire is touched. Special nets are obstacles to the
router, not nets, so no pin of a held net enters a worker and
``DRT-1231`` cannot arise on one. Each step is compared shape by shape
(``flow/held_route.tcl``, one line of sorted shapes a net): the DEF read
must give no warning and the wires of every held net as the stage has
them (a DEF read from another folder can lose its signal vias with
warnings only), the special wiring must equal those wires, the spliced
wires must equal the scratch session's, and every other wire must be
unchanged after the splice. ``make sat-held-faults`` plants a fault for
each comparison (a via lost and one undefined in the DEF, a held shape
moved, a spliced point moved, a held wire changed, a special box lost);
run r22 caught all six.

The router checks its new wires against the held ones, but not one fixed
shape against another, and not corner to corner against special wiring.
Run r22.2 routed clean by the router's count and failed sign-off: 43 LVS
shorts where held M2 wires of 1.0 cross the M2 pins and obstructions of
new scan flops, which stand where 1.0 had fill, and 20 corner-to-corner
markers of M2 and M3 (M2.S.6, M3.S.6) between routed and held wire ends,
in 65 of the deck's 323 windows. So the stage releases held nets, that is
routes them anew with the changed nets, by three rules, each reported
with its reason in the route report:

- before routing, every held net with a shape that overlaps a new cell's
  pin or obstruction grown by the layer's minimum spacing
  (``flow/held_conflicts.py``);
- after a capped attempt (``SAT_HELD_END_ITER`` iterations), the held
  nets that a violation left by the router names, or those on a pin that
  the router finds no access to (``DRT-1231``);
- after a clean attempt, the held nets with a corner under the layer's
  corner spacing from a routed corner (``flow/held_corners.py``, M2 and
  M3 at 20 nm, the technology LEF's ``LEF58_CORNERSPACING``).

Each rule then means a new scratch session, up to ``SAT_HELD_ATTEMPTS``.
``make held-rules-faults`` runs both rule scripts on small cases of their
own (in CI).

The first rule is a floor for this edit: 80 nets of 1.0 (77 by overlap,
three more within spacing) have M2 wires over 28 of the 36 new scan flops
(``SDFHx1``, whose LEF has M2 pins and obstructions), so the route set
holds at least 322 + 80 = 402 nets, over the goal of 400 before the
router starts. Sign-off's routing check of run r22.2, which held 73 of
them, names each of those 73 in a short or spacing violation. The
expected size (section Expected size) did not count such nets; the edit,
which places the new cells in free sites by the legalizer, stays as it
is. The release keeps the stale scope.

Hold margin of the new paths
----------------------------

The hold repair times the new paths on placement estimates, before the
route. Its margin (``SAT_HOLD_MARGIN``) is chosen so that no new path ends
below the worst routed hold of 1.0, 4.6 ps at FF (``SAT_HOLD_FLOOR``). At
10 ps, in release run r18, the new path into
``u_bridge.status_clip_count[2]_reg/D`` went from 12.0 ps on placement
estimates to +1.6 ps in sign-off: a shift of 10.4 ps, so the margin is
4.6 + 10.4 = 15 ps. At 15 ps the repair adds 16 buffers (run r19), six
more than the expected size allowed for (section Expected size), which
takes the added cells to 207 of the goal's 210; the goal stays as it was
set. ``make sat-hold-shift`` lists every new path's hold on
placement estimates (the repaired database) and on the flow's extraction
(the final database), with their shift and the margin that the largest
shift calls for (``flow/eco_hold_paths.tcl``, ``flow/eco_hold_shift.py``).
The hold repair stops on a path end whose endpoint or net it cannot read;
it reads an output port's net from the database, since the timer gives
none. Release runs r20 and r21 used the 15 ps margin: 207 cells added,
and 1.1's worst hold at FF +4.0 ps, on paths of 1.0 rather than new ones;
every new path ends at +9.39 ps or more after routing (*Runs*, r20 and
r21, give the new paths' hold placed and routed). Release run r23, from
the same repaired database but another route (the route stage's session
changed, section Routing), ends one new path at +3.5 ps,
``u_bridge.status_clip_count[5]_reg/SI``: +18.69 ps placed, 15.20 ps lost
to the route, more than the margin. It is met, and 1.1 ps under 1.0's
worst; the margin holds only while the route's shifts stay under it, and
``make sat-hold-shift`` now asks for 20 ps. The margin was not raised
(it reruns the repair and the route, against a goal of 210 cells with 207
used).

The route stage's timing read at global route (``reports/
timing_global_route.rpt``, made up to release run r21) gave wires only to
the nets that its session routed; all others were timed with their pins'
load alone, so that read was optimistic for data and clock alike and
could show a hold miss that the layout does not have (-19.8 ps on a scan
path of 1.0 in runs r19, r20 and r21, +95.4 ps in sign-off). The stage no
longer makes it. ``make sat-grt-hold`` still sets that read beside
placement estimates and extracted wires, and ``make sat-timing`` reads
setup at SS and hold at FF for each clock in func and in shift on the
final database with the flow's extraction (``flow/eco_timing.tcl``), one
corner a session, as release 1.0's ECO stage reads. The final stage's own
report (``final/reports/timing.rpt``, a locked script of 1.0) loads both
corners in one session, where a divided clock takes the slow corner's
latency at the fast corner too: on 1.1 of run r23 it gives +165.4 ps of
setup and -133.1 ps of hold, against sign-off's +50.8 and +3.5 ps, and
the same on 1.0. Its figures are not the layout's timing. ``make
sat-timing`` read that way too until run r23, whose record gives the
figures of both reads; on one corner a session it equals sign-off's
worst setup and hold to 0.1 ps there.

Front logic
-----------

The fronts decode a register read in the cycle in which 1.0 decodes it
(``psel`` high, ``pwrite`` low, neither ``pready_q`` nor ``waiting_q``
set, and no APB reset) and compare the word address with four values. The
read data of 1.0 passes through unless the read hits one of them.

.. list-table::
   :header-rows: 1
   :widths: 24 30 46

   * - register
     - selected for
     - new value
   * - ``prdata_q[7:0]``
     - a read of 0x058
     - ``CLIP_COUNT``
   * - ``prdata_q[4]``
     - a read of 0x014 or 0x018
     - bit 4 of ``IRQ_STATUS`` or ``IRQ_ENABLE``
   * - ``prdata_q[1:0]``
     - a read of 0x000
     - 2 (the low bits of ``ID`` 0x4143_5302)
   * - ``pslverr_q``
     - a read of 0x058
     - its own value, as on any register read without an error
   * - ``irq_q``
     - outside the APB reset
     - the next state of 1.0, or bit 4 of the status and enable

The new registers of ``acs_regs`` and ``acs_bridge`` read three nets of
1.0 instead of building their terms again: the status capture (inverted
there), the comparison of the held and captured spectrum counts, and the
snapshot load. The load ends a clk_smp to clk_div4 path with little slack,
so it is taken where 1.0 forms it. Rebuilt from the next state of
``status_settle_q`` (which the load sets from 0 to 7), it missed setup by
96 ps at placement. A net of 1.0 is named in the fronts by its name in the
synthesized netlist of 1.0. The synthesis of 1.0
is repeatable, and the cone stage fails if such a net is missing or its
driver is not in the routed design. The fronts are mapped for area,
because they sit on pclk and clk_div4 paths with nanoseconds of slack.

Expected size
-------------

The size of the patch follows from the RTL change and from the clocks on
which the synthesis of the patched RTL puts the new registers. Each row
counts cells at most. Terms of 1.0 that the new logic can take over (the
bound selections of steps 2 and 4, the counters' clear, the status load
and capture terms, the write decode of the interrupt registers) are read,
not rebuilt.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - item
     - cells
     - derivation
   * - new registers
     - 36
     - the register plan above
   * - ``difference_clip_q``, ``gain_clip_q``
     - 2
     - one OR of the step 2 bound selection and ``norm_over_q``, and no
       gate before ``gain_clip_q``
   * - ``clip_count_q`` of ``acs_correct``
     - 26
     - an 8-bit increment with an enable and a clear on the ungated
       clk_div4, three cells a bit, and two for the enable
   * - ``last_clip_q``
     - 9
     - the reset term on the status clock gate, one cell a bit and an
       inverter
   * - ``status_clip_q`` of ``acs_bridge``
     - 9
     - a hold multiplexer a bit on the ungated clk_div4, and an inverter
   * - ``clip_count_q`` of ``acs_regs``
     - 16
     - a capture multiplexer and the link reset on the ungated pclk, two
       cells a bit
   * - ``irq_enable_q[4]``, ``irq_status_q[4]``
     - 9
     - two cells for the enable, three for the count test (not 0), and
       four for set, clear and reset
   * - fronts
     - 32
     - 14 for the read and address decode, 12 for the eight bits, one for
       ``pslverr_q``, two for ``irq_q``, and three spare
   * - isolating buffers
     - 40
     - one for each net of 1.0 that the new logic reads: 15 for the
       fronts (``psel``, ``pwrite``, ``paddr[11:2]``, ``pready_q``,
       ``waiting_q``, the APB reset) and up to 25 for the new registers
   * - hold buffers
     - 10
     - only ``gain_clip_q`` has no gate before it, and the paths from
       ``last_clip_q`` into the bridge and from the bridge into
       ``acs_regs`` pass one gate each, so only a few buffers are
       expected at the fast corner
   * - total
     - 189
     -

No gate of 1.0 is removed, because every next-state cone of 1.0 still
drives its front. The nets that are routed again are the new cells' own
nets (one output each, 189) and the nets of 1.0 whose pins change: the 10
released D inputs, the 40 nets that gain an isolating buffer, and, for
each of the 36 new scan flops, the scan input of the register that it
precedes, its leaf clock net and its scan enable net (108 at most). That
makes 347 in all.

Goals
-----

The ECO's own goals stand in its sign-off configuration. They are the
expected size with an allowance of about 10% for the cells, because the
synthesis of the patched RTL can pick a cell or two more than the count
above for an item, and 15% for the nets.

.. list-table::
   :header-rows: 1
   :widths: 20 12 68

   * - figure
     - at most
     - derivation
   * - ``cells_added``
     - 210
     - 189 expected
   * - ``cells_removed``
     - 0
     - every cone of 1.0 still drives a register or a front
   * - ``cells_moved``, ``cells_resized``
     - 0
     - every cell of 1.0 is locked while the new cells are placed, and held
       while the new paths are repaired
   * - ``nets_rerouted``
     - 400
     - 347 expected, routed among the wires of 1.0; not met while the nets
       of the router's cut pins are routed again with them (section
       Routing), listed in ``signoff/pending``. The expected size left out
       the nets of 1.0 whose wires cross the new cells: 80 with this
       edit's placement, which with the 322 changed nets makes 402 at the
       least (section Routing, Held route)
