Microarchitecture
=================

The block is written as one module for each unit, with every SRAM, clock
gate, clock buffer and synchronizer behind a wrapper. It is
synthesized flat, so replicated registers carry ``keep`` attributes.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - clock
     - function
   * - ``bootes_acs``
     -
     - top level, ``parameter LAGS = 96``, the value built
   * - ``acs_clkgen``
     - clk_smp
     - phase counter, root clock gates, forwarded clock, sample reset sequencing
   * - ``acs_capture``
     - clk_smp
     - input register, history, broadcast copies, valid and level counts
   * - ``acs_dump_ctrl``
     - clk_smp
     - round counter, integration state, dump strobes, tags, group clock
       enables
   * - ``acs_lag_group``
     - clk_smp
     - eight lags, the group clock gate and the dump clock gate
   * - ``acs_lag``
     - clk_smp
     - products, sum, accumulator, dump register
   * - ``acs_merge``
     - clk_div2
     - region and merge registers, read-modify-write of the banks, SEC-DED
       in both slots, error counts, error injection
   * - ``acs_secded_enc``, ``acs_secded_dec``
     -
     - (46,39) encoder and decoder, combinational
   * - ``acs_readout``
     - clk_div2
     - spectrum reads from the banks and the table, table port for APB
   * - ``acs_correct``
     - clk_div4
     - reciprocal, normalization, offset and gain, beat packing, stream
       master, ``m_axis_aresetn``
   * - ``acs_bridge``
     - sample side
     - sample-side ends of the APB handshakes, status snapshot
   * - ``acs_regs``
     - pclk
     - APB slave, registers, pclk ends of the handshakes, interrupt
   * - ``acs_bank_ram``, ``acs_table_ram``
     - clk_div2
     - SRAM wrappers (``fakeregfile_32x46``, ``fakeram7_128x64``)
   * - ``acs_sync``, ``acs_reset_sync``
     -
     - two-flop synchronizer, two-flop reset synchronizer
   * - ``acs_clock_gate``, ``acs_clock_buf``
     -
     - ``ICGx1_ASAP7_75t_R``, clock buffer

The SRAM macros are simulated with the behavioural models in ``rtl/models``,
because the kit's models are unusable (one ORs writes, the other is an empty
stub). Both read on the clock edge and present the word after it. A read and
a write of one address on one edge return the old word, which the design
never needs.

Clock structure
---------------

``acs_clkgen`` holds the root clock gates ``u_div2_gate`` and
``u_div4_gate`` (where the generated clocks ``clk_div2`` and ``clk_div4`` are
defined, on the cells' ``GCLK`` pins), the phase counter ``phase_q`` with
its run flag ``run_q``, the run-on shift register ``runon_q`` of the
synchronized reset, and the forwarded clock flop ``aclk_q`` behind the
buffer ``u_aclk_buf`` that drives ``m_axis_aclk``. Each wrapper holds one
cell instance named ``u_cell``. Constraints name these pins.

The counter counts 0, 1, 2, 3 while ``run_q`` is set. The ``clk_div2`` gate
is enabled in phases 1 and 3 and the ``clk_div4`` gate in phase 3, so the
edge that ends phase 3 is a frame start. ``aclk_q`` is set by the
``clk_div4`` enable and held through phase 0, so it rises with ``clk_div4``
and is high for two cycles. When ``run_q`` is clear the counter runs on to
phase 3 and parks there. ``runon_q[6:3]`` clears ``run_q``, and
``runon_q[5]`` loads phase 3.

Reset distribution
------------------

``acs_clkgen`` produces ``rst_sample``, the active-high internal reset of
the three sample domains, in six copies, one for each unit that takes it
(capture, dump control, merge, readout, correction, bridge). Each copy is a
``clk_smp`` register that holds through its own output, so that synthesis
keeps them apart, and all six set and clear on the same edges. The divided
domains read their copy on their own edges as a synchronous signal.

Clock trees
-----------

The clock tree stage (``flow/cts.tcl``) builds the trees in this order:

1. Every clock gate becomes ``ICGx4``, and the two root gates are placed
   beside the ``clk_smp`` pin.
2. The tree builder builds every tree, through the clock gates.
3. The tree builder hangs the root gates among the ``clk_smp`` leaves, so
   they move onto one ``BUFx8`` clock buffer of their own
   (``clk_smp_gate_buffer``) on the port's net, beside the ``clk_smp`` root
   buffer, and the divided root nets are buffered again. The divided trees
   then start one gate delay after the ``clk_smp`` tree.
4. Delay buffers are added one at a time at the root of whichever side is
   early, the ``clk_smp`` tree or the root gates, until the mean leaf of
   the region registers, which capture the dump crossing on ``clk_div2``,
   arrives within ``CLOCK_BALANCE_PS`` (``flow/config.mk``) of the mean
   ``clk_smp`` leaf. The means are the slow corner's arrivals.
   ``reports/balance.rpt`` of the stage lists each step.

5. The tree builder puts chains of delay buffers ahead of the SRAM clock
   pins. Each pin moves up its chain one buffer at a time, while it lands
   more than 12 ps after the mean ``clk_div2`` leaf at SS
   (``reports/macro_clocks.rpt``).

The phase counter and the ``m_axis_aclk`` flop are ordinary ``clk_smp``
leaves. The forwarded clock's flop, inverter and buffer are placed under
the ``m_axis_aclk`` pin before the trees are built, and repair leaves their
nets alone.

Timing contracts between units
------------------------------

The divided clocks come from clock gates, so in a zero-delay simulation
they rise in the same time step as ``clk_smp``, before any register takes
its new value, and their registers see the values from before the edge, as
the hardware does. The dump registers still change only on frame starts
and are read two cycles later, the tags change on the edge where ``c``
becomes 63, ``rst_sample`` is released on the edge before ``E0``, and the
stored counts are read long after they change. ``m_axis_aclk`` is a flop
output, so it changes in the same time step as the stream registers, and a
receiver in simulation takes the stream values from before its rising edge.

``c`` is the round counter of ``acs_dump_ctrl``. "During ``c = x``" means
the ``clk_smp`` cycle after the edge that made ``c`` equal to ``x``.

.. list-table::
   :header-rows: 1

   * - signal
     - from, to
     - timing
   * - ``bcast[g]``, ``hist[i]``
     - capture, group ``g``
     - after edge ``t + 2``, ``bcast`` holds block ``t`` and ``hist[i]``
       holds block ``t + 1 - i``. Group ``g`` reads ``hist[g+1]`` (block
       ``t - g``) and ``hist[g+2]`` (block ``t - g - 1``). Bits 15:0 are the
       codes, bit 16 the valid bit
   * - ``grp_clk_en[g]``
     - dump_ctrl, group ``g``
     - high from before the flush dump of group ``g`` until after its last
       active dump. Forced high in reset
   * - ``dump[g]``
     - dump_ctrl, group ``g``
     - high during ``c = 4g - 1 (mod 64)`` of an active round, so the dump
       happens on the edge after which ``c = 4g``
   * - ``tags``
     - dump_ctrl, merge
     - ``{active, discard, first, last, commit, half}`` of a round, valid
       from the edge where ``c`` becomes 63 before its boundary to the same
       edge one round later
   * - slot and frame
     - each divided-clock unit
     - counted in the unit's own clock from ``rst_sample``, which every
       domain leaves on ``E0``, so the clk_div2 cycle after ``E0`` is slot A
       of frame 0
   * - ``dump_data[g]``
     - group ``g``, merge
     - the group's eight dump registers, lag ``m`` in bits ``14m+13:14m``,
       stable from ``B + 4g`` for a round. Region register ``g/4`` takes it
       on the clk_div2 edge ``B + 4g + 2``
   * - ``count_snap``
     - dump_ctrl, capture
     - high during the ``c = 63`` before the boundary of a round tagged
       ``discard`` or ``last``, so the counts are stored and restart on
       group 0's dump edge of that round
   * - ``valid_count``, ``level_count[4]``
     - capture, correct
     - the stored counts, stable for at least 128 ``clk_smp`` cycles after
       they are stored. The correction takes them when its spectrum starts
   * - ``busy``
     - dump_ctrl, correct
     - dump_ctrl toggles ``commit_toggle`` when it commits, and
       acs_correct toggles ``done_toggle`` when a spectrum's last beat is
       accepted. ``busy`` is the two unequal
   * - spectrum ready
     - merge, readout
     - a toggle with the half and its DED flag, after the last write of a
       committed integration
   * - bank reads for the readout
     - readout, merge
     - request in slot B, corrected sum and DED flag returned by the merge,
       which counts slot B errors
   * - configuration
     - bridge, dump_ctrl and merge
     - ``cfg_enable``, ``cfg_int_rounds`` and the injection fields, held in
       clk_smp registers. A new injection request toggles
       ``inj_toggle``
   * - table requests
     - bridge, readout
     - a clk_div2 request (write, address, data) held until acknowledged,
       with read data
   * - status inputs
     - units, bridge
     - counts and flags as registers of their own domains, read by the
       bridge in clk_div4

Performance
-----------

With ``smp_valid`` high, integrations follow each other with no gap, and
each has ``N = 512 * INT_ROUNDS``. The readout of a spectrum takes ``LAGS``
clk_div4 cycles plus the reciprocal (17 clk_div4 cycles), so with
``m_axis_tready`` high no integration of 12 or more rounds is dropped.
