Interface
=========

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``clk_smp``
     - in
     - 1
     -
     - sample clock, 1.25 GHz. Carries ``scan_clk`` in shift mode
   * - ``rst_smp_n``
     - in
     - 1
     - async
     - sample-side reset, active low
   * - ``smp_data``
     - in
     - 16
     - clk_smp
     - eight two-bit samples, sample 0 in bits 1:0
   * - ``smp_valid``
     - in
     - 1
     - clk_smp
     - the block of eight samples is valid
   * - ``m_axis_aclk``
     - out
     - 1
     -
     - forwarded clk_div4
   * - ``m_axis_aresetn``
     - out
     - 1
     - m_axis_aclk
     - low while the clk_div4 domain is in reset
   * - ``m_axis_tdata``
     - out
     - 64
     - m_axis_aclk
     - two corrected lags, even lag in bits 31:0
   * - ``m_axis_tvalid``
     - out
     - 1
     - m_axis_aclk
     - beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - m_axis_aclk
     - last beat of a spectrum
   * - ``m_axis_tready``
     - in
     - 1
     - m_axis_aclk
     - the receiver accepts the beat
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 100 MHz
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``paddr``
     - in
     - 12
     - pclk
     - byte address. Bits 1:0 are ignored
   * - ``psel``, ``penable``, ``pwrite``
     - in
     - 1
     - pclk
     - APB control
   * - ``pwdata``
     - in
     - 32
     - pclk
     - write data
   * - ``prdata``
     - out
     - 32
     - pclk
     - read data, 0 when the access fails
   * - ``pready``
     - out
     - 1
     - pclk
     - transfer completes
   * - ``pslverr``
     - out
     - 1
     - pclk
     - transfer failed
   * - ``irq``
     - out
     - 1
     - pclk
     - any bit set in both ``IRQ_STATUS`` and ``IRQ_ENABLE``
   * - ``test_mode``
     - in
     - 1
     - static
     - opens the two root clock gates, so every divided domain runs on the
       ``clk_smp`` port's clock
   * - ``scan_en``
     - in
     - 1
     - scan_clk, pclk
     - scan shift enable, and test enable of every clock gate but the two
       root gates
   * - ``scan_in``
     - in
     - 8
     - scan_clk, pclk
     - chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan_clk, pclk
     - chain outputs

In functional mode ``test_mode`` and ``scan_en`` are 0.

Stream
------

The stream is an AXI4-Stream master on ``m_axis_aclk``. Once
``m_axis_tvalid`` is high, it and the data stay until a rising edge of
``m_axis_aclk`` with ``m_axis_tready`` high. A spectrum is ``LAGS/2`` beats,
the last with ``m_axis_tlast``. Beats may follow on consecutive cycles, and
spectra follow each other without a header. After ``m_axis_aresetn`` rises
the first beat is the first beat of a spectrum. A spectrum that a sample
reset cut short is not resumed.

APB
---

APB follows the AMBA APB protocol with wait states. A transfer is decoded
from ``psel`` in its setup cycle and answered in the cycle after it, which
the protocol makes the access phase, so ``penable`` is not read; nor are
``paddr`` bits 1:0. Register accesses complete in their first access cycle.
Table accesses wait until the table has been written or read, with at most
ten wait states while the sample side is out of reset. ``pready`` stays
low while the pclk domain is in reset, including the two ``pclk`` cycles
of its reset synchronizer after ``presetn`` rises, so a transfer started
then waits and completes normally afterwards.

A transfer completes with ``pslverr`` (and no effect) when it

* addresses no register,
* writes a read-only register,
* writes ``INT_ROUNDS`` with a value below 2, or
* is a table access while the sample side is in reset, as ``STATUS.SMP_RESET``
  shows. A table access that is waiting when the sample reset arrives
  completes with ``pslverr`` within five pclk cycles after ``rst_smp_n``
  falls, and one begun while ``STATUS.SMP_RESET`` reads 1 fails in its
  first access cycle.

Registers
---------

Addresses are byte offsets. Unnamed bits read 0. A write ignores them, so a
1 in an unnamed bit changes nothing and reads back as 0, and the lower bound
of ``INT_ROUNDS`` is judged on bits 24:0 alone (a write of 0xFE00_0001
fails). Software must still write them 0, because a later release may give
them a meaning, as release 1.1 did with bit 4 of ``IRQ_STATUS`` and
``IRQ_ENABLE``.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4143_5302
     - block identifier. The low byte gives the release: 0x01 for 1.0,
       0x02 for 1.1
   * - 0x004
     - ``LAGS``
     - RO
     - ``LAGS``
     - [7:0] number of lags
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] ``ENABLE``: integrations run
   * - 0x00C
     - ``INT_ROUNDS``
     - RW
     - 19,532
     - [24:0] rounds of 64 ``clk_smp`` cycles in an integration, 2 or more
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] ``SMP_RESET``: the sample side is in reset. [1] ``CFG_BUSY``:
       a configuration write has not yet reached the sample side. [2]
       ``RUNNING``: an integration or flush round is active. [3] ``LAST_DED``: the last spectrum had a
       double-bit error
   * - 0x014
     - ``IRQ_STATUS``
     - W1C
     - 0
     - [0] ``SPECTRUM``: a spectrum was done. [1] ``OVERRUN``. [2] ``SEC``: a
       single-bit error was corrected. [3] ``DED``: a double-bit error was
       found. [4] ``CLIP``: a spectrum was done with at least one saturated
       lag (release 1.1)
   * - 0x018
     - ``IRQ_ENABLE``
     - RW
     - 0
     - the bits of ``IRQ_STATUS``, bit 4 from release 1.1
   * - 0x020
     - ``SPECTRUM_COUNT``
     - RO
     - 0
     - spectra done, modulo 2\ :sup:`32`
   * - 0x024
     - ``OVERRUN_COUNT``
     - RO
     - 0
     - integrations dropped
   * - 0x028
     - ``SEC_COUNT``
     - RO
     - 0
     - single-bit errors corrected
   * - 0x02C
     - ``DED_COUNT``
     - RO
     - 0
     - double-bit errors found
   * - 0x030, 0x034
     - ``VALID_COUNT_LO``, ``_HI``
     - RO
     - 0
     - ``N`` of the last spectrum done, bits 31:0 and 33:32
   * - 0x038 to 0x054
     - ``LEVEL0_LO`` to ``LEVEL3_HI``
     - RO
     - 0
     - level counts of the last spectrum done, code 0 to 3, each as a low
       word and a high word of two bits
   * - 0x058
     - ``CLIP_COUNT``
     - RO
     - 0
     - [7:0] lags of the last spectrum done that saturated in step 2 or
       step 4 of the correction, 0 to ``LAGS`` (release 1.1; in release
       1.0 the address is unmapped)
   * - 0x060
     - ``TABLE_ADDR``
     - RW
     - 0
     - [6:0] table word for the next table access
   * - 0x064
     - ``TABLE_WDATA_LO``
     - RW
     - 0
     - offset to be written
   * - 0x068
     - ``TABLE_WDATA_HI``
     - RW
     - 0
     - gain to be written. A write stores the gain and writes
       ``{gain, TABLE_WDATA_LO}`` to table word ``TABLE_ADDR``. It completes
       when the word is written
   * - 0x06C
     - ``TABLE_RDATA_LO``
     - RO
     - 0
     - a read reads table word ``TABLE_ADDR``, returns its offset and keeps
       its gain for ``TABLE_RDATA_HI``. It completes when the word is read
   * - 0x070
     - ``TABLE_RDATA_HI``
     - RO
     - 0
     - gain of the word that ``TABLE_RDATA_LO`` read last
   * - 0x074
     - ``ERR_INJECT``
     - RW
     - 0
     - [6:0] ``LAG``. [13:8] ``BIT0``. [21:16] ``BIT1``. [24] ``DOUBLE``: flip
       ``BIT1`` too. [25] ``AT_LAST``: corrupt the next write from a
       ``last`` dump rather than the next write. [31] ``ARM``: writing 1
       sends the request with the configuration. ``ARM`` reads 0.
       With ``DOUBLE`` and ``BIT1`` = ``BIT0`` one bit is flipped, and a
       ``BIT0`` or ``BIT1`` above 45 flips nothing. Arming again replaces a
       request not yet used, and a request for a ``LAG`` of ``LAGS`` or
       more is never used. A sample reset drops a request not yet used, and
       also one armed while ``STATUS.SMP_RESET`` reads 1. A ``presetn`` may
       drop a request armed before it

The status registers (``STATUS`` bits 2 and 3, and 0x020 to 0x058) show the
latest snapshot sent from the sample side. A snapshot is sent whenever one
of its values changes and no transfer is in flight, so a read may lag an
event by at most 200 ns. Outside the resets, ``CLIP_COUNT``
changes only in a snapshot that also changes ``SPECTRUM_COUNT``.

``IRQ_STATUS`` bits 0 to 3 are set when a new snapshot shows their count
changed (``SPECTRUM_COUNT``, ``OVERRUN_COUNT``, ``SEC_COUNT``,
``DED_COUNT``). Bit 4 is set when a new snapshot shows ``SPECTRUM_COUNT``
changed and a ``CLIP_COUNT`` other than 0. The first snapshot after either
reset ends only restores the status registers and sets no bit. ``irq`` is a
pclk register.

The table is not reset. Its contents are undefined after power-up until
software writes it.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - a bank word, merge and readout
     - never the same half: the readout reads a committed half, which no
       integration writes until its spectrum is done
   * - a bank read port, merge and readout in one cycle
     - cannot happen: slot A is the merge's and slot B the readout's
   * - the table port, readout and APB
     - slot B is the readout's, slot A the APB's. An APB access waits at
       most two clk_div2 cycles once its request has reached clk_div2
   * - an APB table write during a readout
     - the readout sees either the old or the new word, never a mix. A lag
       read after the write's slot sees the new word. The order is otherwise
       free, so software should write the table while no spectrum is read
   * - ``CTRL`` or ``INT_ROUNDS`` written during an integration
     - ``INT_ROUNDS`` takes effect at the next integration. ``ENABLE`` = 0
       takes effect at the next decision point and abandons the running
       integration, with no spectrum and no overrun. Spectra already
       committed are still sent
   * - two configuration writes in quick succession
     - the last one written is sent. Outside the resets a write reaches the
       sample side within ten pclk cycles after its transfer completes. The
       sample side sees every value it receives at its next decision point
   * - ``IRQ_STATUS`` written with a 1 while a snapshot sets that bit
     - the bit stays set, for every bit including ``CLIP``
   * - ``TABLE_ADDR`` or ``TABLE_WDATA_LO`` written while a table access waits
     - cannot happen: APB has one transfer at a time

Resets
------

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
   * - ``rst_smp_n``
     - The sample side resets: integration stops, the banks' contents are
       lost for software, all counts restart at 0, the stream stops with
       ``m_axis_aresetn`` low and both divided clocks stop low. The pclk
       registers keep their values and ``STATUS.SMP_RESET`` reads 1. The
       status registers read 0 from then until a new snapshot arrives.
       ``IRQ_STATUS`` keeps every bit, ``CLIP`` included, and a write of 1
       still clears a bit. No bit is set until the second snapshot after
       the reset, so an event whose snapshot had not reached pclk when the
       reset arrived may be lost.
       Table accesses fail with ``pslverr``. The table keeps its contents.
       When the reset ends, the configuration is sent again, so an enabled
       block restarts with a flush round. It reaches the sample side within
       ten pclk cycles after E0, and until then the sample side holds
       ``ENABLE`` = 0 and ``INT_ROUNDS`` = 19,532.
   * - ``presetn``
     - The pclk registers take their reset values (``ENABLE`` = 0). When the
       reset ends the configuration is sent again, within ten pclk cycles
       after ``presetn`` rises, so integration stops at the next decision
       point. A spectrum being sent is finished. The
       sample side's counts are kept and a new snapshot restores the status
       registers. The table keeps its contents.

No port accepts a transfer while the logic behind it is in reset. Samples are
ignored while the sample side is in reset. ``m_axis_tvalid`` is low while
``m_axis_aresetn`` is low. ``pready`` is low while the pclk domain is in
reset. The first transfer after a reset ends behaves as any other.

Release 1.1 against 1.0
-----------------------

Release 1.1 keeps the ports, the pins and their timing. Software sees
these differences.

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.1
   * - ``ID``
     - 0x4143_5301
     - 0x4143_5302
   * - 0x058
     - unmapped, an access fails with ``pslverr``
     - ``CLIP_COUNT``, read-only
   * - ``IRQ_STATUS``, ``IRQ_ENABLE``
     - bits 3:0
     - bits 4:0, bit 4 ``CLIP``
   * - ``irq``
     - bits 3:0 of ``IRQ_STATUS`` and ``IRQ_ENABLE``
     - bits 4:0
