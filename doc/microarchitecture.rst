Microarchitecture
=================

The block is written as one module for each unit, with every SRAM, clock
gate, clock buffer, clock mux and synchronizer behind a wrapper. It is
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
     - top level, ``parameter LAGS = 128``
   * - ``acs_clkgen``
     - clk_smp
     - dividers, clock buffers, test bypass muxes, sample reset sequencing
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
   * - ``acs_clock_gate``, ``acs_clock_buf``, ``acs_clock_mux``
     -
     - ``ICGx1_ASAP7_75t_R``, clock buffer, clock mux of two cells

The SRAM macros are simulated with the behavioural models in ``rtl/models``,
because the kit's models are unusable (one ORs writes, the other is an empty
stub). Both read on the clock edge and present the word after it. A read and
a write of one address on one edge return the old word, which the design
never needs.

Clock structure
---------------

``acs_clkgen`` holds the divider flops ``div2_q`` and ``div4_q``, the clock
buffers ``u_div2_buf`` and ``u_div4_buf`` (where the generated clocks are
defined), the bypass muxes ``u_div2_mux`` and ``u_div4_mux`` (test input
behind the matched delay ``u_div2_dly`` and ``u_div4_dly``), and the
forwarded clock buffer ``u_aclk_buf`` that drives ``m_axis_aclk``. Each
wrapper holds one cell instance named ``u_cell`` (the mux two, ``u_and`` and
``u_or`` style names inside ``acs_clock_mux``). Constraints name these pins.

The divider state after each ``clk_smp`` edge runs (div2, div4) = (1,1),
(0,1), (1,0), (0,0). The edge that gives (1,1) is a frame start.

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

1. The divider flops, the inverters after them, the divided clock buffers,
   the matched delays and the bypass muxes are moved into one cluster beside
   the ``clk_smp`` pin. The divider flops become ``SDFHx4`` and the
   inverters ``INVx4``, and a ``BUFx16f`` root buffer follows each mux.
2. The tree builder builds every tree, through the clock gates.
3. The divider flops, the lockup latch after them and the two matched
   delays are moved ahead of the ``clk_smp`` tree, onto one ``BUFx4``
   clock buffer of their own (``clk_smp_early_buffer``) on the port's net.
4. Delay buffers are added one at a time at the root of the ``clk_smp``
   tree until the mean ``clk_smp`` leaf arrives at most
   ``CLOCK_BALANCE_PS`` (``flow/config.mk``) ahead of the mean leaf of the
   region registers, which capture the dump crossing on ``clk_div2``.
   The means are the slow corner's arrivals. ``reports/balance.rpt`` of the
   stage lists each step.

The generated clocks stay on the divided clock buffers, after the divider
flops. ``m_axis_aclk`` is taken from the ``clk_div4`` tree by
``u_aclk_buf``.

Timing contracts between units
------------------------------

The divided clocks come from flops, so in a zero-delay simulation (RTL and
gate level) they rise one delta after ``clk_smp`` and their registers see
the values that ``clk_smp`` registers take on that edge, while the hardware
sees the values before it. To keep both alike, a ``clk_smp`` register that a
divided-clock register reads never changes on an edge at which that
register samples it. The dump registers change only on frame starts and are
read two cycles later, the tags change on the edge where ``c`` becomes 63,
``rst_sample`` is released on the edge before ``E0``, and the stored counts
are read long after they change. Reads in the other direction (a divided
register read by ``clk_smp``) agree in both.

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
