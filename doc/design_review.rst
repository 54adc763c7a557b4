Design review
=============

The plan was reviewed before design work by readers who had only the
requirements and the Bootes-ACS architecture, each working concrete cases
through it. A second reading of the architecture followed, and a third
after the divided clocks were changed from flop dividers to root clock
gates (run r11 measured 394, 530 and 475 ps of insertion and 135 ps of
clk_div2 skew with the flop dividers), which gave DR-14 to DR-18. The
clock generator's departures from the revised plan (the run-on length, the
counter loaded two cycles after the gates close, the release count, the
forwarded clock's flop) had one reading of their own, which gave DR-19.
DR-20 came from the sign-off gate-level simulation. The saturation count of
release 1.1 had one reading of its specification change and RTL plan
(:doc:`saturation_eco`) before its RTL was written, given the requirements,
the specification and the change request, which gave DR-21 to DR-25. DR-26
came from the route of 1.1's changed nets among held wiring (run r22). Every
finding that held
is listed
below with the fix now in the specification and the test or run that covers
it. Rows DR-8, DR-10 and DR-12 describe the flop dividers and are kept with
a note of what replaced them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 10 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With every sample +1 and valid, lag 0 dumped 520 for N = 512: the
       dump took accumulator plus sum, and the accumulator restarted with
       that same sum, so one cycle counted twice.
     - serious
     - The dump takes accumulator plus sum and clears the accumulator.
     - bench ``dr1``, and every spectrum of every run against the model
   * - DR-2
     - Group 15's dump reaches the merge in frame 0 of the next round, so
       with two-round integrations a half swap at the round start filed
       lags 120 to 127 into the wrong spectrum.
     - serious
     - Half, first, last and discard tags are set at the dump edge and
       travel with the data. The readout starts after the last tagged dump
       is written.
     - bench ``dr2``
   * - DR-3
     - A double-bit upset in a word under integration was decoded in slot
       A, rewritten as a valid codeword and never counted.
     - serious
     - Errors are counted wherever a word is decoded, and a double-bit
       error sets a sticky flag for its half that is reported with the
       spectrum.
     - bench ``dr3`` (injection in slot A and in slot B)
   * - DR-4
     - The first dump after reset or enable carried an unreset accumulator,
       X in a four-state run, which made the error counters and ``irq``
       unknown.
     - serious
     - An integration that starts from idle begins with a flush round whose
       dumps are discarded, and ``N`` counts from the same edge.
     - four-state run, bench ``dr4``
   * - DR-5
     - A clock gate whose enable register powered up at 0 never opened in
       reset, so ``m_axis_tvalid`` kept its power-up value. A group gated on
       idle valid missed its accumulator clear.
     - moderate
     - Every clock gate is enabled while its domain is in reset. Group
       gates follow the integration, behind the flush round.
     - gate-level runs from random starts, bench ``dr5``
   * - DR-6
     - With ``rst_smp_n`` held for 1 ms the divided clocks stop, and an APB
       table read waited for an acknowledge that never came.
     - serious
     - The sample side's reset level reaches pclk through a reset
       synchronizer, and table accesses then complete with ``pslverr``
       (*Interface*, section APB).
     - bench ``dr6``
   * - DR-7
     - ``presetn`` alone after a configuration write left request and
       acknowledge unequal, so the sample side took reset values as a new
       transfer and wrote table word 0.
     - serious
     - Both ends of each handshake are reset by either reset, and the
       configuration is sent again when either reset ends.
     - bench ``dr7``
   * - DR-8
     - Forcing the divider to phase zero on reset entry gave a 2.4 ns
       rising interval on ``clk_div4`` and ``m_axis_aclk``.
     - moderate
     - The divider runs to the end of the next clk_div4 cycle and stops
       low. ``m_axis_aresetn`` falls on a clk_div4 edge. With the root
       clock gates, a gate only drops whole pulses (DR-15).
     - bench ``dr8`` (interval assertion), four-state run
   * - DR-9
     - Lowering ``INT_ROUNDS`` from 19,532 to 5,000 at round 10,000 ran the
       integration through 2\ :sup:`25` and wrapped ``N``.
     - moderate
     - Settings are latched at the start of each integration.
     - bench ``dr9``
   * - DR-10
     - In shift mode the bypass skips the divider flop and buffer, so
       divided leaves led ``clk_smp`` leaves by 96 to 136 ps in one scan
       clock domain.
     - moderate
     - A matched delay on each bypass mux's test input. The divider flops
       head a chain behind a lockup latch. Skew is measured in both modes.
       Amended after run r09: one ``clk_smp`` flop now leads the divider
       flops in chain 0, because as the first flops they were port
       registers clocked 316 ps ahead of the others. Replaced by the root
       clock gates, which take ``test_mode`` on their test enable, so there
       is no bypass, matched delay or divider lockup latch.
     - skew script on the clock tree database in shift (clock tree stage)
   * - DR-11
     - Banks rotated to face their pins down made the top band 151 to 156
       um in a 150 um outline and turned their M4 supply stripes parallel to
       the M5 straps.
     - serious
     - Banks at R0 or MY in four mirrored pairs facing merge channels, the
       table at R0.
     - floorplan check of macro orientation, sign-off ``macros`` and
       ``grid``
   * - DR-12
     - With about 134 ps of divider, buffer and mux ahead of the divided
       trees, a ``clk_div2`` that reached the lags before ``clk_smp`` needed
       a ``clk_smp`` tree of 394 to 474 ps against 350.
     - serious
     - Divided leaves arrive 0 to 60 ps after ``clk_smp`` at crossing flops,
       and the crossing is at the 448 region register flops instead of the
       lags. The crossing stays at the region registers (336 flops at
       ``LAGS`` = 96), and with the root gates every leaf is to arrive
       within 40 ps of the ``clk_smp`` mean.
     - insertion and skew script on the clock tree database, hold at FF on
       the crossing (clock tree stage)
   * - DR-13
     - Flops and cells were undercounted (36 flops in each lag, plus
       correction, SEC-DED, SRAM hold buffers and scan hold repair).
     - moderate
     - About 8,500 flops, chains of up to 1,200, one correction lane,
       repair cells carried in the area, ``LAGS`` set from the trial count.
     - trial synthesis and placement counts (see :doc:`sizing`)
   * - R2-1
     - A flush round in every integration discarded 512 samples for each
       lag, so back-to-back integrations of 19,532 rounds correlated
       7.9996 samples a cycle (7.62 with 20 rounds), below the limit of 8.
     - serious
     - The flush round is inserted only when an integration starts from
       idle. Adjacent integrations change their tags at the next dump, and
       overrun and the next half are settled at the last round's decision
       point, before group 0's first dump of the next integration.
     - bench ``workload`` (``samples_per_cycle``)
   * - DR-14
     - A phase counter clocked at the root buffer, about 30 ps into the
       tree, would exchange data with ``clk_smp`` leaves near 300 ps at SS:
       about 270 ps of skew in one domain, and about 120 ps of delay cells
       on each such path at FF.
     - serious
     - The counter and the ``m_axis_aclk`` flop are ordinary ``clk_smp``
       leaves, the counter beside the gates. Its enables launch at the
       leaf edge and the gates' latches are closed while ``clk_smp`` is
       high, so the gate enables have most of a cycle at SS.
     - insertion and skew script in func and shift at SS and FF, setup and
       hold at the gate enables (clock tree stage, run r12)
   * - DR-15
     - With the run-on and restart taken from the counter's own phase, a
       four-state run stayed X (the counter is X at power-up), and loading
       the counter at release shortened intervals after a two-cycle reset
       (``clk_div2`` edges 0.8 ns apart).
     - serious
     - A shift register of the synchronized reset times the run-on and
       closes the gates for at least four cycles. The counter is then
       loaded with its stopped phase and restarts from it, so it is known
       after reset and a gate only drops whole pulses.
     - four-state run (``rise_at_e0``, ``intervals_clk_div2``,
       ``intervals_clk_div4``, ``intervals_m_axis_aclk``, ``short_resets``),
       bench ``dr8`` (four two-cycle sample resets, one from each frame
       phase) and the ``m_axis_aclk`` interval assertion in every bench run
   * - DR-16
     - The rule that every clock gate is enabled in reset, applied to the
       root gates, made ``clk_div2`` and ``clk_div4`` rise on every
       ``clk_smp`` edge during reset, and a four-state check would pass
       without showing anything.
     - moderate
     - The root gates are the named exception and follow the reset sequence
       alone.
     - four-state run ``long_reset_quiet`` and ``reset_taken``, bench
       ``dr8`` (``m_axis_aclk`` stopped low in a long reset)
   * - DR-17
     - ``m_axis_aclk``, a flop output, changes in the same time step as the
       clk_div4 stream registers, so a simulated receiver on its rising edge
       saw the beat launched at that edge and miscounted under backpressure.
     - moderate
     - The receiver takes the stream values from before the forwarded
       rising edge, as the formatter does at the pins, and the
       specification states the order.
     - bench backpressure runs (``dr2``, ``apb``, ``overrun``) and the
       bench's check that the stream changes only with a rising edge of
       ``m_axis_aclk``
   * - DR-18
     - The floorplan text still described 128 lags. At ``LAGS`` = 96 the
       upper leg above the notch holds no groups, and the crossing has 336
       capture flops, not 448.
     - moderate
     - The region table gives that part of the upper leg to the correction,
       and figures that depend on ``LAGS`` are stated at 96.
     - floorplan check and utilization on the fixed outline
   * - DR-19
     - The release count stayed at 15 in normal running and was cleared
       only when the gates closed, six edges after the request. A
       two-cycle sample reset in steady state cleared the internal reset
       two edges later, before any clk_div4 edge, so ``m_axis_aresetn``
       never fell and every later frame start was two cycles off
       ``clk_div4``. Requests of up to five cycles failed in some phase.
     - serious
     - The release count is also cleared while the request or any stage of
       the run-on is set.
     - four-state run ``short_resets`` (one to eight-cycle requests in every
       phase), bench two-cycle sample reset
   * - DR-20
     - Found by the sign-off gate-level simulation of run r13, not by a
       reading. From one of three random power-up states of the
       synthesized netlist, ``m_axis_tvalid`` was high while
       ``m_axis_aresetn`` was low, 20 ns into the reset: the stream
       registers take the reset only at ``clk_div4`` edges, and the
       divided clocks are stopped through a long reset, so a power-up
       value stays until release.
     - serious
     - ``m_axis_tvalid`` is the valid register masked by the stream reset
       register. Both take the reset at the same edge in running
       operation, so only the power-up state changes.
     - sign-off gate-level simulation from random starts (every bench
       run), bench check that ``m_axis_tvalid`` is low while
       ``m_axis_aresetn`` is low; both pass in run r14, on the synthesized
       and the final netlist from all four starts
   * - DR-21
     - Software written for 1.0 may write ``IRQ_ENABLE`` with 0xFFFF_FFFF,
       since unnamed bits are ignored. On 1.1 that enables ``CLIP``. After
       a spectrum with one saturated lag ``IRQ_STATUS`` reads 0x11, the
       handler clears only bit 0, and ``irq`` stays high. Nothing told the
       two releases apart but a probe of 0x058.
     - moderate
     - ``ID`` reads 0x4143_5302 in release 1.1. Unnamed bits must be
       written 0. :doc:`interface` marks every 1.1 field and lists what
       differs from 1.0 at the ports.
     - ``apb`` run of the 1.1 bench (``ID``, ``IRQ_ENABLE`` read-back)
   * - DR-22
     - The plan named no clock for the spectrum's count. On the datapath
       clock, which is off in the idle state where each spectrum starts,
       the clear at the start never lands, so a clean spectrum after one
       with 3 saturated lags reports 3 and sets ``CLIP``.
     - moderate
     - The count is on the ungated clk_div4, cleared at reset and at each
       start, and incremented on ``gain_valid_q``.
     - 1.1 bench: a saturated spectrum followed by a clean one
   * - DR-23
     - The scan shift check compares the traced chains with the chain
       report of 1.0. With 10 new pclk flops the pclk chain has 575 flops
       against 565 reported, and the check fails.
     - moderate
     - The ECO's edit stage writes its own chain report, with each chain's
       count raised by the flops put into it, and the ECO's scan shift run
       reads it. A new flop never becomes a chain's head or tail.
     - scan shift own check on the ECO's database
   * - DR-24
     - The plan's sign-off configuration had no ``[frozen]`` table. Kept as
       they are, ``placement`` and ``clock_tree`` would fail on the first
       removed gate or added flop.
     - moderate
     - ``signoff/bootes_acs_sat.toml`` has a ``[frozen]`` table that keeps
       ports, pins, pin order, outline, placement and clock tree, with the
       added and removed cells named under ``except``.
     - sign-off ``frozen`` on the ECO's database
   * - DR-25
     - The interface said that ``CLIP_COUNT`` changes only when a spectrum
       is done. A sample reset makes it read 0, and the first snapshot
       after ``presetn`` sets it again, with no spectrum done in either
       case.
     - moderate
     - Outside the resets, ``CLIP_COUNT`` changes only in a snapshot that
       also changes ``SPECTRUM_COUNT``. The resets table gives the rest.
     - 1.1 bench: each reset alone in mid-readout
   * - DR-26
     - The ECO's route with every net of 1.0 held as special wiring: a
       changed net's pin covered by held wires has no access point, and
       the router checks no held shape against another fixed one nor
       corner to corner against its own wires. Run r22.2 was clean by the
       router's count and had 43 LVS shorts (held M2 wires over new scan
       flops) and 20 corner-spacing markers in sign-off.
     - serious
     - The held route releases held nets by rule, each with its reason in
       the route report: before routing those whose wires touch a new
       cell, after an attempt those named in the router's violations or at
       a pin without access, and those corner to corner under spacing with
       a routed wire. The nets over the new flops set a floor of 402 nets
       rerouted, over the goal of 400, so the release keeps the stale scope.
     - the held route's report (released nets and reasons), ``make
       held-rules-faults`` and ``make sat-held-faults``, run r22
