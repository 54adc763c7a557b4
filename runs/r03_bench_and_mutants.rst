Bench, coverage and mutants on the full RTL
===========================================

``signoff run signoff/bootes_acs.toml --only lock,design,bench`` and then
``--only mutants,coverage`` were run on the full RTL at ``LAGS`` = 96.

First result
------------

Every bench run stopped at the first table write (``APB write of 068 never
completes``). The divided clocks come from flops, so in a zero-delay
simulation they rise one delta after ``clk_smp``, and the merge and the
readout, which took their slot from ``clk_smp``'s round counter, saw the
counter's new value rather than the one before the edge. Their slot never
became B, and the table port never served APB. The tags had the same race on
the edge where the round counter became 62, which is a ``clk_div2`` edge.

The merge and the readout now count their slot from the sample reset, which
every domain leaves on ``E0``. The tags change on the edge where the counter
becomes 63, and the sample reset is asserted only on an edge where
``clk_div2`` falls. The rule (no ``clk_smp`` register that a divided-clock
register reads changes on that register's edge) is in the microarchitecture
document, and it also keeps gate-level simulation and silicon alike.

After the fix
-------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        16 of 16 items passed, 52 s
    figures: bench_samples_per_cycle=8 ...
    PASS  coverage     3 of 3 items passed, 62 s

The twelve runs took 8.6 s together in Verilator.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - step
     - all modules (bar 85%)
     - control (bar 70%)
   * - first draw
     - 25 of 30 (83.3%), fail
     - 17 of 20
   * - ``dr3`` with check-bit errors in bank 0
     - 27 of 30 (90%)
     - 17 of 20
   * - ``dr7`` requiring ``pslverr`` for a waiting table write
     - 27 of 30 (90%)
     - 18 of 20 (90%)

Two survivors showed real gaps in the tests and got better ones: bank 0's
double-error count and bank 0's syndrome bit 6 (``dr3`` now flips check bits
45 and 44 of lag 40 and check bit 45 of lag 0), and ``pslverr`` for a table
write already waiting when the sample reset arrives (``dr7`` now resets the
sample side 85 ns into the write and requires ``pslverr``).

Five survivors remain, and no test yet reaches them.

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
     - the bypass path is used only in test mode, which no bench run enters
   * - ``acs_regs`` status capture stuck at 1
     - the held snapshot does not change while it is captured again
   * - ``acs_bridge`` table start stuck at 1
     - the held request does not change while it is loaded again

The third needs a test-mode run, which the scan shift simulation of the
clock tree stage will give. The others change no output in any run that the
bench can make, but no proof of that was run.
