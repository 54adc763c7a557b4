Bench, coverage and mutants at the frozen RTL
=============================================

``signoff run signoff/bootes_acs.toml --only lock,design,bench,coverage,mutants``
on commit 4498abd, in the working tree, and the own checks that need only
the RTL.

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 21 s
  PASS  bench        16 of 16 items passed, 67 s
  PASS  coverage     3 of 3 items passed, 74 s
  PASS  mutants      2 of 2 items passed, 406 s

Lines 782 of 782 and branches 310 of 310 are covered. The mutant bars pass
at 26 of 30 and 18 of 20. Six mutants survive, one more than in r03:

.. list-table::
   :header-rows: 1

   * - survivor
     - why no run sees it
   * - bank 5 read enable stuck at 1
     - an extra read of a bank whose data nobody takes
   * - group 10's clock gate enable stuck at 1
     - a power-saving enable: the ungated accumulator is cleared by the
       flush round before any dump is kept
   * - ``u_div2_dly`` input inverted
     - the bypass path is used only in test mode, which no bench run
       enters. The scan shift simulation runs on the netlist, not on the
       RTL, so it does not reach this mutant either
   * - bit 7 of the partial sum ``low_sum`` in ``acs_correct`` stuck at 0
     - new in this draw, and not analysed yet. It is a real gap in the
       correction's test data until a case shows otherwise
   * - ``acs_regs`` status capture stuck at 1
     - the held snapshot does not change while it is captured again
   * - ``acs_bridge`` table start stuck at 1
     - the held request does not change while it is loaded again

No proof was run that any of them changes no output.

The four-state run (``make fourstate``) passed after the ``m_axis_tlast``
reset was added; before it, it failed with ``CHECK known_m_axis_tlast FAIL
2160 times, first: m_axis_tlast is x at 114.850 ns``. Its bad-input test
caught all twelve planted faults. ``make check-latency`` measured 5 cycles
(limit 7), and ``make check-design STAGE=place`` on the placed database gave
an SLVT share of 13.48% and a utilization of 48.08% (48.42% with taps).
