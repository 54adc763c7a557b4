Sizes and margins
=================

Every width in the datapath follows from the sample format and the longest
integration.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - block sum
     - 8 bits signed, held as a carry-save pair of ``P + 72``
     - eight products of at most 9 in magnitude, ``|P| <= 72 < 127``
   * - accumulator, dump register
     - 14 bits signed
     - 64 edges a dump, ``64 * 72 = 4,608 < 8,191``
   * - bank sum
     - 39 bits signed, 46 with SEC-DED
     - ``(2^25 - 1) * 64 * 72 = 1.55e11 < 2^38 = 2.75e11``
   * - valid and level counts
     - 34 bits
     - ``(2^25 - 1) * 512 = 17,179,868,672 < 2^34``
   * - ``INT_ROUNDS``
     - 25 bits
     - 1 s is ``1 s / 51.2 ns = 19,531,250 < 2^25`` rounds, 1 ms is 19,532
   * - reciprocal
     - 33 bits
     - ``floor(2^(e+32) / N)`` lies in [2\ :sup:`31`, 2\ :sup:`32`]
   * - normalized lag
     - 32 bits signed, 27 fraction bits
     - ``|S/N| <= 9`` when every lag sees group 0's valid samples,
       ``9 * 2^27 < 2^31``. Other valid patterns saturate
   * - bank depth
     - ``2 * LAGS/8`` words
     - two halves of one word for each group, so ``LAGS <= 128`` with
       32-word banks and ``LAGS >= 96`` by the requirements
   * - read-modify-write
     - within 15 clk_div4 cycles
     - a bank word is revisited 16 clk_div4 cycles (one round) later
   * - latency, port to accumulator
     - 5 ``clk_smp`` cycles
     - input register, history and first broadcast, second broadcast, sum,
       accumulate. The limit is seven
   * - readout
     - ``LAGS`` clk_div4 cycles, 410 ns for 128 lags
     - one lag in each slot B, 0.04% of the shortest integration

Flops
-----

Each lag holds 42 flops in the RTL (14 in the accumulator, 14 in the dump
register and 14 in the carry-save sum register), of which synthesis keeps
38 because some carry bits are constant. The history and broadcast copies
add ``17 * (GROUPS + 2 + GROUPS + 4)`` flops, the region registers 448, and
the merge, correction, counts and registers the rest.
