Placement from a clean checkout
===============================

``bash .ci/run`` was run on a fresh clone of commit 7351888, with an empty
home folder and a copy of the locked limits beside it, to show that every
result is rebuilt from committed files. The flow has a guide box that keeps
``acs_clkgen`` at the notch's reflex corner, beside the ``clk_smp`` pin, as
the Bootes-ACS architecture (Floorplan) asks. That moved the sample reset register 150 um away from
``acs_bridge``, and its fan-out became the worst path of every sample clock.

::

    Startpoint: u_clkgen.rst_sample_reg
                (rising edge-triggered flip-flop clocked by clk_smp)
                                  24.5   slack (MET)

.. list-table::
   :header-rows: 1

   * - clock
     - period (ps)
     - setup WNS at SS
     - hold WNS at FF
   * - ``clk_smp``
     - 800
     - +24.5
     - +11.2
   * - ``clk_div2``
     - 1,600
     - +27.7
     - -0.3
   * - ``clk_div4``
     - 3,200
     - +34.3
     - +3.2
   * - ``m_axis_aclk``
     - 3,200
     - +1,655.1
     - +41.1
   * - ``pclk``
     - 10,000
     - +4,087.0
     - -4.0

Clocks are ideal and hold is not yet repaired, so the two hold figures are
left for the clock tree stage. Cells placed: 76,401 with 8,241 scan flops and
2,915 taps, placed area 11,901 um2, utilization 48.3% over the L, SLVT
14.3%, no global-route overflow (534 mm of wire). The figures agree with the
last run in the working folder to the picosecond.

The same run passed ``signoff --only lock,design,bench,coverage,mutants``,
``make ci-place`` and ``signoff --early`` on the placed database. Its
floorplan check did not start, because the make rule passed the macro halo
as a quoted ``NAME=VALUE`` word, which bash took as a command. With that
fixed, the check and its bad-input test passed on the same database.

In the picture the correction is pink over the notch, the merge blue under
the banks, the registers and bridge olive at the upper right, and each lag
group has a colour of its own.

Next
----

Copies of ``rst_sample`` beside each consumer (the microarchitecture allows
replicated registers, never extra stages) would give the reset its slack
back.
