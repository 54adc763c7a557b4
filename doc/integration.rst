Integration
===========

Bootes-ACS is one flat level, ``bootes_acs``, with the L-shaped outline of
:doc:`floorplan`. It sits beside the sampler's clock and deserializer block,
which fills the notch.

Clocks and resets
-----------------

``clk_smp`` and the sample bus come from the sampler across the notch's
inner edges. The sample bus is captured by the input register at the pins,
with 280 ps of external delay at most and 30 ps at least against the mean
``clk_smp`` arrival at those registers. ``pclk`` is asynchronous to
``clk_smp``, and the block crosses between them by toggle handshakes only.

``rst_smp_n`` and ``presetn`` are asynchronous and active low. Either may be
asserted alone (see :doc:`interface`). After ``rst_smp_n`` rises the sample
side leaves reset about 20 ``clk_smp`` cycles later, at the first frame
start, ``E0``, and ``m_axis_aresetn`` rises with ``m_axis_aclk`` there.
At power-up the divider stops before it has made a clk_div4 edge, so the
clk_div4 registers, ``m_axis_aresetn`` among them, take the reset only in
the sixteen cycles before ``E0``. A receiver must therefore hold its own
reset until it sees ``m_axis_aresetn`` high on a clock edge.

Stream
------

The stream leaves on the top edge with its forwarded clock, ``m_axis_aclk``
(312.5 MHz). Its outputs are timed against ``m_axis_aclk`` at the pin, with
1.3 ns of external setup at most, and ``m_axis_tready`` is taken on the same
clock with the same budget. The receiver samples on the rising edge of
``m_axis_aclk``. A spectrum is ``LAGS/2`` beats (48 at ``LAGS`` = 96), with
``m_axis_tlast`` on the last one. There is no header: the status registers
give ``N``, the level counts and the DED flag of the last spectrum done.

APB
---

The APB slave is on the right edge, with 5 ns of budget each way against the
mean ``pclk`` arrival. Register accesses take one wait state, and table
accesses wait for the table (about eight ``pclk`` cycles). Software writes
the offset and gain table while no spectrum is read, enables the block with
``CTRL.ENABLE``, and reads the status registers after each ``SPECTRUM``
interrupt.

Test
----

In scan shift, ``test_mode`` and ``scan_en`` are 1, ``clk_smp`` carries the
scan clock at 100 MHz, and the pclk chain shifts on ``pclk``. Chains 0 to 6
hold the sample-side flops and chain 7 the pclk flops. Every scan flop has
only an inverted output, so each chain inverts the data at every stage.

Views
-----

The flow builds the netlist, the placed database and the constraints of
both modes (``constraints/func.sdc``, ``constraints/shift.sdc``). The
routed database, GDS, LEF, Liberty and SPEF views, and the measured crossing
skew, come with the clock tree and routing stages, which are not built yet.
