Bootes-ACS specification
========================

Bootes-ACS is a two-bit autocorrelation spectrometer for one IF band. It takes
eight four-level samples and a valid bit on every ``clk_smp`` cycle (1.25 GHz,
10 GS/s), correlates every sample pair at full rate over ``LAGS`` lags,
accumulates the lag sums in SEC-DED protected SRAM banks, and sends
normalized, corrected spectra on a 64-bit AXI4-Stream. The block is one flat
level named ``bootes_acs`` in ASAP7. Ports and registers are given in
:doc:`interface`, and the internal unit boundaries in :doc:`microarchitecture`.

``LAGS`` is a multiple of 8 between 96 and 128 (``GROUPS = LAGS/8``). The
value built is given in :doc:`sizing`.

Samples and lags
----------------

Sample ``j`` of a ``clk_smp`` cycle is ``smp_data[2j+1:2j]`` and sample 0 is
the earliest. The four levels are coded as follows.

.. list-table::
   :header-rows: 1

   * - code
     - weight
   * - ``2'b00``
     - -3
   * - ``2'b01``
     - -1
   * - ``2'b10``
     - +1
   * - ``2'b11``
     - +3

The weight of code ``q`` is ``2q - 3``. A cycle's eight samples form a block.
``smp_valid`` qualifies the whole block. Number the samples of the stream
``x[s]`` with ``s = 8t + j`` for block ``t``. Lag ``k`` takes the product
``w(x[s]) * w(x[s-k])`` for every new sample ``s``, and the product counts
only when both samples are valid. A block's products are summed before they
are accumulated, so the sum of block ``t`` for lag ``k`` is

``P(k, t) = sum over j = 0..7 of w(x[8t+j]) * w(x[8t+j-k]) * v(8t+j) * v(8t+j-k)``

where ``v(s)`` is the valid bit of the block that holds sample ``s``. Every
product is in {-9, -3, -1, 1, 3, 9}, and ``|P| <= 72``.

Lag pipeline
------------

Lag ``k = 8g + m`` belongs to group ``g`` at position ``m``. The pipeline
from the sample port to the accumulator is five ``clk_smp`` cycles. Block
``t`` is at the ports before edge ``t`` and enters the accumulators at edge
``t + 4``.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
   * - ``t``
     - input register at the pins (16 data bits and valid)
   * - ``t + 1``
     - history shift, first broadcast register (one copy for each region)
   * - ``t + 2``
     - second broadcast register (one copy for each group)
   * - ``t + 3``
     - eight products, compressed to a carry-save pair of the sum plus 72
   * - ``t + 4``
     - final add and accumulate, 14-bit signed accumulator

The limit on this latency is seven cycles. The sum register is kept in
carry-save form (14 flops) because an 8-bit sum register left too little
slack at the slow corner. Its offset of 72 for each block is cancelled by
restarting the accumulator at -64 x 72 after every dump. The history is a chain of
``GROUPS + 2`` blocks of 17 bits (eight codes and the valid bit), so that the
taps that group ``g`` reads at edge ``t + 3`` hold blocks ``t - g`` and
``t - g - 1`` beside the broadcast copy of block ``t``.

Rounds, frames and dumps
------------------------

A round is 64 ``clk_smp`` cycles and holds sixteen frames of four cycles,
whatever ``LAGS`` is. The round counter ``c`` (0 to 63) runs freely from the
first frame after reset. A frame starts on every edge after which ``c`` is a
multiple of four, and ``clk_div2`` and ``clk_div4`` rise together with
``clk_smp`` on that edge. The edge after which ``c = 0`` is the round
boundary ``B``.

Group ``g`` dumps on the edge that starts frame ``g`` (``B + 4g``). On that
edge each lag of the group loads its accumulator plus the arriving sum into
its 14-bit dump register and clears its accumulator, so every dump holds the
sums of exactly 64 edges (``B + 4g - 63`` to ``B + 4g``). Frames
``GROUPS`` to 15 have no dump. The dump register holds its value for the
whole round.

Each round's dumps carry one set of tags, which is fixed at the round's
decision point, the edge one cycle before ``B`` (``c`` becomes 63).

.. list-table::
   :header-rows: 1

   * - tag
     - meaning
   * - ``active``
     - the groups dump in this round
   * - ``discard``
     - flush round: the dumps are dropped
   * - ``first``
     - first round of an integration: each dump is written alone
   * - ``last``
     - last round of an integration
   * - ``commit``
     - with ``last``: the integration becomes a spectrum
   * - ``half``
     - the bank half that the dumps go to

Integrations
------------

The integration controller decides at every decision point, from the
settings received from the APB side (``ENABLE`` and ``INT_ROUNDS``), from
the state of the previous round, and from ``busy``, which is set when an
integration is committed and cleared when the last beat of its spectrum has
been accepted on the stream. A decision point sees ``busy`` cleared by a
last beat accepted on any earlier rising edge of ``m_axis_aclk``.

.. list-table::
   :header-rows: 1

   * - state at the decision point
     - the next round is
   * - idle, ``ENABLE`` = 0
     - not active (the group clocks stay off)
   * - idle, ``ENABLE`` = 1
     - a flush round (``discard``)
   * - after a flush round or a last round, ``ENABLE`` = 1
     - the first round of a new integration. ``INT_ROUNDS`` is latched
   * - within an integration, ``ENABLE`` = 1
     - the next round of the integration, ``last`` when it is the latched
       ``INT_ROUNDS``-th
   * - any, ``ENABLE`` = 0
     - not active. A running integration is abandoned

Every integration lasts the latched ``INT_ROUNDS`` rounds (2 to
2\ :sup:`25` - 1). A new value of ``INT_ROUNDS`` takes effect at the next
integration. A flush round is inserted only when the integration starts from
idle (after reset, or after ``ENABLE`` was 0). Adjacent integrations follow
each other without a gap, because every dump already clears its
accumulator. With ``smp_valid`` high, every sample pair is therefore
correlated and the sustained rate is eight samples per ``clk_smp`` cycle.

A flush round carries the half of the integration that follows it. The
overrun count wraps at 2\ :sup:`32`.

At the decision point of a last round the integration is committed when
``busy`` is 0, and is otherwise dropped and counted as an overrun. The half
of the next integration is chosen at the same point: the other half after a
commit, the same half after a drop or an abandoned integration. A committed
half is therefore never written until its spectrum has left the stream.

Valid and level counts
----------------------

The valid count ``N`` of an integration is the number of valid samples in
the blocks that group 0 accumulates for it, that is, the blocks that enter
the accumulators between group 0's dump edge before the integration's first
round (exclusive) and group 0's dump edge in its last round (inclusive).
The four level counts count the valid samples of each code over the same
blocks. Each count is 34 bits.

Merge and banks
---------------

Eight banks (``fakeregfile_32x46``) hold the lag sums. Lag ``8g + m`` lives
in bank ``m`` at word ``16h + g`` for half ``h``. A word holds a 39-bit
two's-complement sum in bits 38 to 0 and seven check bits in bits 45 to 39.

Each clk_div4 cycle is two clk_div2 cycles. The first (slot A, starting at a
frame start) is the merge's, and the second (slot B) is the readout's. A
dump of group ``g`` reaches the merge through a region register and a merge
register on clk_div2, and is processed in one slot A of every bank:

* ``discard``: nothing is read or written.
* ``first``: the sign-extended dump is encoded and written. Nothing is read.
* otherwise: the word is read in slot A, decoded and corrected, the
  sign-extended dump is added (modulo 2\ :sup:`39`), and the sum is encoded
  and written back.

A word is revisited 16 clk_div4 cycles later, and the write lands within
fifteen, so no forwarding is needed.

SEC-DED code
~~~~~~~~~~~~

The (46,39) code is a Hsiao code. Data bit ``i`` (codeword bit ``i``) has
the column ``h(i)``: for ``i`` = 0 to 34 the 35 seven-bit values of weight
3 in ascending order (7, 11, 13, 14, 19, ...), and for ``i`` = 35 to 38 the
weight-5 values 31, 47, 55 and 59. Check bit ``j`` (codeword bit ``39 + j``)
has the column ``1 << j``. The encoder sets check bit ``j`` to the XOR of
the data bits whose column has bit ``j`` set. The decoder forms the syndrome
as the stored check bits XOR the check bits recomputed from the stored data.

* Syndrome 0: no error.
* Syndrome equal to a column: single-bit error. The bit is corrected and a
  single-bit error is counted.
* Any other syndrome: double-bit error. The data is used as read, a
  double-bit error is counted, and the DED flag of the word's half is set.

Errors are counted wherever a word is decoded, in slot A by the merge and in
slot B by the readout. A ``first`` write is not decoded. The DED flag of a
half is cleared when group 0's ``first`` dump of an integration is written
to it, and travels with that half's spectrum into the status registers.

For tests, ``ERR_INJECT`` flips one or two codeword bits in one later write
of one lag (see :doc:`interface`). The write is the next write of that lag,
or the next write of that lag from a ``last`` dump.

Spectrum readout
----------------

When the merge has written the last dump of a committed integration (group
``GROUPS - 1`` of its last round), that half becomes a spectrum. The
correction first computes the reciprocal of ``N`` with a sequential divider,
then the readout reads lag 0 to ``LAGS - 1`` in order, one lag in each slot
B, with the table word of that lag in the same clk_div4 cycle.

Normalization and correction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All values are integers. ``S`` is the 39-bit signed lag sum, ``N`` the
34-bit valid count of the integration, and table word ``k`` is
``{gain[k], offset[k]}`` (gain in bits 63 to 32). The output ``c`` is the
normalized lag ``S/N`` scaled by 2\ :sup:`27`, less the offset, times the
gain.

1. Reciprocal, once for each spectrum. If ``N = 0``, ``R = 0`` and ``e = 0``.
   Otherwise ``e`` is the position of the leading one of ``N``
   (2\ :sup:`e` <= ``N`` < 2\ :sup:`e+1`) and
   ``R = floor(2^(e+32) / N)``, an unsigned 33-bit value in
   [2\ :sup:`31`, 2\ :sup:`32`].
2. Normalized lag: ``r = sat32((S * R) >> (e + 5))``, with an arithmetic
   (floor) shift of the exact product. If ``N = 0``, ``r = 0``.
3. Offset: ``d = r - offset[k]``, exact in 33 bits, with ``offset`` a signed
   32-bit value in the same scale as ``r`` (2\ :sup:`27` is 1.0).
4. Gain: ``c = sat32((d * gain[k]) >> 30)``, an arithmetic shift of the
   exact product, with ``gain`` a signed 32-bit value in which 2\ :sup:`30`
   is 1.0.

``sat32`` limits a value to -2\ :sup:`31` .. 2\ :sup:`31` - 1. With gain 1.0
and offset 0, ``c`` is ``r``.

Saturation count
~~~~~~~~~~~~~~~~

From release 1.1 the correction counts the lags of each spectrum that
saturate. Lag ``k`` saturates in step 2 when the exact value
``(S * R) >> (e + 5)`` lies outside -2\ :sup:`31` .. 2\ :sup:`31` - 1, and in
step 4 when ``(d * gain[k]) >> 30`` does. A value equal to a bound does not
saturate. With ``N = 0`` step 2 never saturates, and step 4 still can. A lag
that saturates in both steps is counted once, so the count of a spectrum
lies between 0 and ``LAGS``.

The count is taken when the spectrum is done, together with its valid and
level counts, and is sent in the same status snapshot. A spectrum that a
sample reset cuts short is never done, so its count is lost, and the next
spectrum's count covers its own lags alone. Release 1.0 has no count.

Stream
~~~~~~

Beat ``b`` carries ``c[2b]`` in ``m_axis_tdata[31:0]`` and ``c[2b+1]`` in
``m_axis_tdata[63:32]``, and ``m_axis_tlast`` marks beat ``LAGS/2 - 1``. The
stream follows AXI4-Stream: a beat, once valid, is held until it is
accepted. A spectrum takes ``LAGS`` clk_div4 cycles while ``m_axis_tready``
is high (410 ns for 128 lags). A spectrum is done when its last beat is
accepted, and ``busy`` is then cleared.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - frequency
     - source
   * - ``clk_smp``
     - 1.25 GHz
     - port, from the sampler's clock block
   * - ``clk_div2``
     - 625 MHz
     - ``clk_smp`` through a root clock gate, open every second cycle
   * - ``clk_div4``
     - 312.5 MHz
     - ``clk_smp`` through a root clock gate, open every fourth cycle
   * - ``m_axis_aclk``
     - 312.5 MHz
     - a ``clk_smp`` flop beside the stream pins, through its own buffer
   * - ``pclk``
     - 100 MHz
     - port, asynchronous to the others

A two-bit phase counter on ``clk_smp`` opens the ``clk_div2`` gate for
every second ``clk_smp`` pulse and the ``clk_div4`` gate for every fourth, so
every divided rising edge is a ``clk_smp`` rising edge, the divided clocks
are high for half a ``clk_smp`` period, and all three rise together at
every frame start. The counter's flops are ordinary ``clk_smp`` leaves
beside the gates. ``m_axis_aclk`` is a ``clk_smp`` flop that rises with
``clk_div4`` and stays high for two ``clk_smp`` cycles (50% duty cycle). It
has no load inside the block. At the pins the stream data changes after the
forwarded rising edge, so a receiver takes the values from before that
edge. In test mode (``test_mode`` = 1) both root gates are open, so every
divided domain runs on the ``clk_smp`` port's clock.

Resets
------

``rst_smp_n`` resets the three sample clock domains together and
``presetn`` resets the pclk domain. Each enters through a two-flop reset
synchronizer, and every register reset is synchronous. Datapath registers
that control logic qualifies have no reset.

Sample reset sequence:

1. When the synchronized sample reset asserts, the internal reset of the
   sample side asserts at once. The root gates keep running for the next
   four ``clk_smp`` edges, which hold one ``clk_div4`` and two ``clk_div2``
   rising edges, so that both divided domains take the reset on their own
   edges. They then close for at least four cycles, however short the
   reset was, and the phase counter is loaded with its stopped phase two
   cycles after they close. The run-on is timed by a shift register of the
   synchronized reset alone, so the counter is known after reset even from
   an unknown power-up state. A gate only ever drops whole pulses, so a
   rising-edge interval of ``clk_div2``, ``clk_div4`` or ``m_axis_aclk`` is
   never shortened.
2. When the synchronized reset has been released and the gates have been
   closed for four cycles, the counter restarts from its stopped phase, and
   the next edge is a frame start. The internal reset is held sixteen more
   ``clk_smp`` cycles and released so that every register of the three
   domains takes its first edge out of reset on one frame start, ``E0``,
   the first dump frame. The round counter is 0 after ``E0``.
3. ``m_axis_aresetn`` is a clk_div4 register. It falls on a clk_div4 edge
   after the internal reset asserts and rises at ``E0``.

Every clock gate except the two root gates is enabled while its domain is
in reset. The root gates follow the reset sequence above.

What each reset alone does is given in :doc:`interface`.

Crossings
---------

.. list-table::
   :header-rows: 1

   * - from, to
     - what
     - scheme
   * - clk_smp, clk_div2
     - dump registers into the region registers, tags, frame phase
     - synchronous, timed in one clk_smp period
   * - clk_smp, clk_div4
     - valid and level counts, busy
     - synchronous, timed
   * - clk_div2, clk_div4
     - readout data and credits, both ways
     - synchronous, timed
   * - pclk to sample side
     - configuration, table requests
     - toggle handshake, held data
   * - sample side to pclk
     - status snapshot, table read data
     - toggle handshake, held data
   * - sample side to pclk
     - internal reset level
     - reset synchronizer

Both ends of every handshake are reset by either reset, the other one
arriving through a reset synchronizer. When either reset ends, the
configuration and the status are sent again.

Test
----

Every flop is scanned. There are eight chains of at most about 1,200 flops.
No chain mixes pclk flops with sample-side flops, and no chain ends on a
synchronizer's first stage. A lockup latch stands wherever a chain passes
from one clock domain to the next. The phase counter and the
``m_axis_aclk`` flop are ordinary leaves of the ``clk_smp`` tree and need
no latch of their own. Every scan input passes a buffer at its port.
ASAP7's scan flop has only an inverted output, so chains invert. In shift
mode ``test_mode`` and ``scan_en`` are 1, the ``clk_smp`` port carries
``scan_clk`` at 100 MHz, and every sample-side domain runs on it through the
root clock gates, whose test enable is ``test_mode``. The pclk chain shifts
on ``pclk``. The other clock gates take their test
enable from ``scan_en``. The scan ports stand in the RTL, with
``scan_out`` tied low until scan insertion.
