Trial synthesis and the choice of LAGS
======================================

The first full synthesis (``make synth``, Yosys with the flow's
``flow/synth.tcl``, ASAP7 SS libraries, LVT, RVT and SLVT) was run at
``LAGS`` = 128 and again at 96. The cell counts exclude the nine macros.

.. list-table::
   :header-rows: 1

   * - unit
     - cells at 128
     - cells at 96
   * - lag groups (each)
     - 3,198
     - 3,155
   * - lag groups (all)
     - 51,168
     - 37,860
   * - ``acs_correct``
     - 21,346
     - 20,864
   * - ``acs_merge`` with its encoders and decoders
     - about 11,800
     - 9,748
   * - ``acs_regs``, ``acs_bridge``
     - 3,462, 2,727
     - 3,405, 2,742
   * - ``acs_capture``, ``acs_dump_ctrl``, ``acs_clkgen``
     - 2,968, 652, 66
     - 2,665, 721, 66
   * - total
     - 94,724
     - 78,496
   * - flops
     -
     - 8,245
   * - SLVT share
     -
     - 16.0%

Each lag came to about 395 cells against about 300 in the Bootes-ACS architecture (Budgets), and the
correction alone to about 21,000 cells, because both of its multipliers
(39 x 33 and 33 x 32 bits) are mapped for delay. The block is therefore
larger than the planned 50,000 cells at every allowed ``LAGS``, and 96, the
smallest value the requirements accept, is the one nearest 50,000. It also
keeps the sample-side flops (about 7,600) within seven scan chains of 1,200,
which 128 lags (9,183 sample-side flops) would not.

``LAGS`` = 96 gives 12 groups of 8 lags, three regions of four groups, 24 of
the 32 words of each bank and 48 beats a spectrum.

What was not done
-----------------

The correction and the merge have not yet been mapped for area, although
their clocks (312.5 and 625 MHz) leave room. That is the first place to cut
cells.
