Verification
============

The block is verified against a Python reference model written from
:doc:`specification` and :doc:`interface`, by one self-checking SystemVerilog
testbench, ``tb/bootes_acs_tb.sv``. The model turns each test into a case
file of stimulus, script and expected results, and the testbench plays the
case against the design and compares every beat of every spectrum, the valid
and level counts, and the status registers read over APB.

Reference model
---------------

The model is in ``model/`` and uses only the Python standard library and
numpy.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - contents
   * - ``acs_model.py``
     - sample code, lag products and block sums, the dump and count
       windows, the (46,39) Hsiao code, reciprocal, normalization, offset
       and gain, beat packing, register map
   * - ``acs_block.py``
     - the block at the ports: integration controller (flush, first, last,
       commit, overrun, halves), banks with read-modify-write, SEC-DED,
       injection and DED flags, readout, stream, pclk registers, status
       snapshot, interrupts, both resets
   * - ``acs_cases.py``
     - the twelve testbench runs, written as scripts
   * - ``gen_cases.py``
     - writes ``tests/cases/NAME.hex``

Times in the model are ``clk_smp`` edges counted from E0, the frame start at
which the sample side leaves reset. Block ``t`` is the block presented before
edge ``t``. It enters the accumulators at edge ``t + 4``, so the dump of group
``g`` at the boundary ``B`` of a round holds blocks ``B + 4g - 67`` to
``B + 4g - 4``, and the valid count of an integration whose first and last
rounds start at ``B0`` and ``BL`` covers blocks ``B0 - 67`` to ``BL - 4``.
Samples before E0 count as invalid. Lag sums are exact 39-bit values, and the
stream value of each lag follows the integer steps of the specification.

Some latencies are bounded in *Interface*: a configuration write reaches
the sample side within ten pclk cycles after its transfer completes
(section Requests that meet), a configuration sent again after a reset
within ten pclk cycles after E0 or after ``presetn`` rises (section Resets),
and a status read lags an event by at most 200 ns (section Registers).
Others are open in the specification: the slot in which the merge writes a
dump back and the speed of the readout. The model takes each from a range,
and every case is generated at 21 points of those ranges. A case is written
only when all points give the same spectra, counts and register values, so
a test never depends on a latency inside the model's ranges. The ranges for
a snapshot and for the configuration sent again after a reset reach beyond
the interface's bounds. The ranges for a configuration write and an error
injection request end 73 and 80 edges after the transfer starts, about 48
and 55 edges (four pclk cycles) after it completes, inside the bound of ten
pclk cycles (125 edges), so the sweep does not show that a case's result
holds over the rest of that bound.

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - latency
     - range (clk_smp edges)
     - basis
   * - APB write complete to the sample side's decision
     - 25 to 73 after the transfer starts
     - two pclk cycles, one more pclk cycle and the synchronizer
   * - error injection request to the merge
     - 27 to 80 after the transfer starts
     - as above, into clk_div2
   * - dump edge to bank write
     - 4 to 64
     - the write lands within 15 clk_div4 cycles
   * - last round's boundary to the last beat accepted
     - 52 + 4 x 47 to 748, with ``m_axis_tready`` high
     - 96 lags read with no reciprocal time, to the bound at which an
       integration of 12 rounds is not dropped
   * - busy cleared after the last beat
     - 2 to 15
     - a decision point sees a last beat accepted on any earlier
       ``m_axis_aclk`` edge, at least 3 edges before it (*Bootes-ACS
       specification*, section Integrations). 2 gives that, and 15 leaves
       such a decision undecided, so no case relies on it
   * - snapshot to pclk
     - up to 600
     - at most 200 ns (250 edges) by *Interface*, section Registers
   * - configuration sent again after E0
     - 10 to 180
     - either reset's end

Unit tests
~~~~~~~~~~

``python3 -m unittest discover model`` runs 40 tests that hold the model to
direct computations from the definitions: the lag product summed sample by
sample, the Hsiao columns and parity equations, every single-bit and
double-bit error, the reciprocal and normalization against exact rational
arithmetic, the dump and count windows in numbers, and the controller's
rounds and halves on short scripts. Each test was seen to fail on at least
one of 31 deliberately wrong models (a changed column, shift, window, rounding,
saturation bound, tag rule or flag), and no wrong model passed them all.

Case files
----------

``python3 model/gen_cases.py`` writes one file for each run in
``tests/cases/``, and ``python3 model/gen_cases.py --check`` fails if a file
in place differs from what the model gives. Each file is read with
``$readmemh`` and holds 64-bit words in fixed regions.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - word address
     - contents
   * - 0x0000
     - header: magic, watchdog in ns, number of spectra, script length
   * - 0x0010
     - script: waits on clk_smp edges, APB accesses with their expected
       results, resets, ``m_axis_tready`` modes, stimulus changes, waits for
       spectra
   * - 0x1000
     - periodic vectors, 64 blocks each (16 data bits and the valid bit)
   * - 0x2000
     - offset and gain tables, 128 words each
   * - 0x2400
     - expected spectra, 72 words each: epoch, anchor and window of the last
       beat, ``N``, four level counts, DED flag and 64 beats

``gen_cases.py`` also writes ``correct.hex``, the case of the correction
unit's own check (see Own checks).

Vectors repeat every 64 blocks, so an integration of any length over one
vector has an exact result whatever its offset from the vector. Where a run
changes vectors at an integration boundary, ``smp_valid`` is low for eight
blocks on each side of it.

Testbench
---------

The testbench instantiates ``bootes_acs`` once as ``dut`` with its default
``LAGS``, with the SRAM models of ``rtl/models``. It drives ``clk_smp`` at
0.8 ns and ``pclk`` at 10 ns, offset by 3.3 ns so that no pclk edge meets a
clk_smp edge, and selects its run with ``+test=NAME``. It reads ``LAGS`` from
the register and checks the first ``LAGS/2`` beats of each spectrum, since a
lag's value does not depend on ``LAGS``.

E0 is the clk_smp edge at which ``m_axis_aresetn`` rises, and rounds are
counted from it. A script wait resumes half a clk_smp cycle after its edge,
and a configuration write that the model times starts at the next pclk
edge. Samples are driven on the falling edge of ``clk_smp``. Stream beats
are taken on the falling ``clk_smp`` edge before each rising edge of
``m_axis_aclk`` and counted on that rising edge, so the receiver sees the
values from before the edge, as the formatter does at the pins.

These checks run in every run, from the first E0 on:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - check
     - rule
   * - beat data and ``m_axis_tlast``
     - equal to the model's, in order, with no beat outside a spectrum
   * - stalled beat
     - data, ``m_axis_tlast`` and ``m_axis_tvalid`` held while
       ``m_axis_tready`` is low
   * - end of each spectrum
     - within the model's window of clk_smp edges, with 8 edges of margin
   * - ``m_axis_aclk`` intervals
     - from the end of the power-up reset on, across every later reset
       entry and release: rising edges at least 3.2 ns apart, high exactly
       1.6 ns, low at least 1.6 ns, every edge on a rising edge of
       ``clk_smp``
   * - stream timing
     - ``m_axis_tdata``, ``m_axis_tvalid`` and ``m_axis_tlast`` change only
       in the time step of a rising edge of ``m_axis_aclk``
   * - frame alignment
     - ``m_axis_aclk`` rises on every fourth clk_smp edge from E0
   * - ``m_axis_aresetn``
     - rises and falls only with a rising edge of ``m_axis_aclk``, never
       unknown after the first reset
   * - ``m_axis_tvalid`` in reset
     - low whenever ``m_axis_aresetn`` is low
   * - APB
     - ``pready`` known, every access complete within 400 pclk cycles, and
       no unknown read data
   * - watchdog
     - each run ends within the time in its case file

In ``workload``, ``dr1``, ``dr3``, ``dr5`` and ``dr9`` the wait for each
new ``SPECTRUM_COUNT`` first polls a level register whose value the new
spectrum changes, until it shows that spectrum's count. The first
``SPECTRUM_COUNT`` read after it must then count the spectrum, because the
status registers show one snapshot. No level register is polled when the
spectrum changes no level count.

A register read is compared in all 32 bits, so unnamed bits must read 0.
The exceptions are ``STATUS.CFG_BUSY``, which the model does not follow,
and the ``IRQ_STATUS`` bits that a ``presetn`` has left open.

A run ends with ``BENCH PASS``, or with ``BENCH FAIL`` after the first
mismatch.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it shows
     - covers
   * - ``workload``
     - Random vector, ``smp_valid`` high, ``m_axis_tready`` high, six
       back-to-back integrations of 20 rounds. Every beat, ``N`` and the level
       counts of every spectrum. Prints ``FIGURE samples_per_cycle``: the
       ``N`` of spectra 2 to 6 over the clk_smp edges between the last beats
       of spectra 1 and 6, which is 8.0 with no gap between integrations.
       Gives the activity for power.
     - throughput
   * - ``dr1``
     - Constant inputs with the identity table: every sample +3 (each lag
       reads 9 x 2\ :sup:`27`), every sample -1, then +3 and -3 alternating
       with every other block valid.
     - DR-1
   * - ``dr2``
     - Integrations of two rounds back to back with four vectors. The last
       beat of each spectrum is held until a set round, so 16 integrations
       are dropped as overruns at known decision points and three spectra are
       committed, each exact in every lag.
     - DR-2, overrun
   * - ``dr3``
     - ``ERR_INJECT`` into words under integration, where slot A corrects a
       single-bit error and flags a double-bit one (on a lag whose sum is zero,
       so that the corrupted word is known), and into the last write of a
       half, where the readout finds a double-bit and a single-bit error in
       slot B. Counts, ``LAST_DED`` of each spectrum, ``IRQ_STATUS`` and
       ``irq``.
     - DR-3
   * - ``dr4``
     - ``rst_smp_n`` alone during a readout: the cut spectrum is dropped,
       the status reads 0 in reset, ``m_axis_aclk`` stops low, and the block
       restarts with a flush round and an exact spectrum. Then ``ENABLE`` = 0
       and 1 in mid-traffic with a new vector, and the next spectrum is
       exact.
     - DR-4, sample reset alone
   * - ``dr5``
     - ``smp_valid`` low across an integration boundary. A 16-block valid
       burst across two later boundaries, whose split between spectra gives
       the port-to-accumulator latency (printed, limit seven, five by the
       specification). An integration with no valid sample (``N`` = 0).
       ``m_axis_tvalid`` low in reset is checked throughout.
     - DR-5, latency
   * - ``dr6``
     - Table read and write during ``rst_smp_n`` complete at once with
       ``pslverr``, and so does a table read in the first pclk cycle after
       ``rst_smp_n`` rises. A table read right after E0 either fails or
       returns the word, and one in the first cycle after
       ``STATUS.SMP_RESET`` clears returns it.
     - DR-6, access after a reset
   * - ``dr7``
     - ``presetn`` alone in mid-integration, with a register read in the
       first pclk cycle after it rises: registers at reset values, the
       integration abandoned, the table intact, the status restored. Then
       ``rst_smp_n`` during a table write: the word is old or new, the table
       and ``CTRL`` and ``INT_ROUNDS`` are kept, and the block restarts.
     - DR-7, presetn alone
   * - ``dr8``
     - ``rst_smp_n`` asserted at each of the four clk_smp phases of
       ``m_axis_aclk`` in mid-traffic, long enough for ``m_axis_aclk`` to
       stop low, then four two-cycle sample resets, one from each frame
       phase (the first cuts a readout after 45 beats), each followed by an
       exact spectrum, with the clock interval checks throughout.
     - DR-8, DR-15, DR-16, DR-19
   * - ``dr9``
     - ``INT_ROUNDS`` lowered from 20 to 16 in round 17 of an integration,
       then raised to 24: each integration keeps the value latched at its
       start, shown by ``N`` and the spectra.
     - DR-9
   * - ``apb``
     - Reset values, read-write fields, ``pslverr`` for unmapped addresses,
       read-only registers and ``INT_ROUNDS`` below 2, ignored address bits
       1:0, table write and read back, ``IRQ_STATUS`` write-one-to-clear and
       the ``irq`` output, ``pready`` low in ``presetn`` and a write in the
       first pclk cycle after it. Ones in unnamed bits: ``CTRL``,
       ``IRQ_ENABLE``, ``TABLE_ADDR`` and ``ERR_INJECT`` written with their
       unnamed bits alone read back 0, ``INT_ROUNDS`` then fails its bound
       and later takes 3 from 0xFE00_0003, and ``CTRL`` is enabled by a
       write of all ones. With all four ``IRQ_STATUS`` bits set, a write of
       its unnamed bits clears none, and ``IRQ_ENABLE`` written with its
       unnamed bits leaves ``irq`` low.
     - register map, presetn alone
   * - ``overrun``
     - ``m_axis_tready`` held low for 38 rounds: the first spectrum waits
       with its first beat held, nine integrations of four rounds are
       dropped, and after release both spectra are exact.
     - overrun

Settled points
--------------

The model and testbench keep to the following readings where the
specification leaves a choice.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reading
   * - reciprocal range
     - ``R`` lies in [2\ :sup:`31`, 2\ :sup:`32`]. It equals 2\ :sup:`31`
       when ``N`` is at least 2\ :sup:`31` and close to the next power of two
       (``N`` = 2\ :sup:`34` - 1 gives 2\ :sup:`31`)
   * - ``LAST_DED`` and slot B
     - a double-bit error found by the readout sets ``LAST_DED`` of the
       spectrum being read
   * - ``INT_ROUNDS`` below 2
     - judged on ``pwdata[24:0]``. The runs write only 0 and 1
   * - a table write cut by ``rst_smp_n``
     - may complete with or without ``pslverr``. Without it the word is the
       new one, with it the old or the new one
   * - ``IRQ_STATUS`` after ``presetn``
     - not read by the runs, since the snapshot that restores the counts may
       or may not set its bits

Results
-------

The model's 40 unit tests pass, and every case file matches the model
(``gen_cases.py --check``). All twelve runs pass on the RTL in the sign-off
command's bench check, and ``workload`` prints ``FIGURE samples_per_cycle
8.0000``. The runs together pass the coverage bar of 90% of lines and
branches, and the mutant bars. The figures of each run are in the run
records.

On the routed design of run r09, the sign-off command ran the bench on the
synthesized and on the routed netlist, from three random starts and from
all ones (``gatesim``, 24 items, all passing), proved the routed netlist
equal to the synthesized one with ``scan_en`` and ``test_mode`` at 0
(``equiv``; the scan outputs are not compared there), and ran the scan
shift simulation below through all eight chains of the routed netlist,
which passes.

The testbench was first brought up on a behavioural model of the block
written from the specification for that purpose and not kept. With faults
planted in that model one at a time, the intended run failed every time.

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - planted fault
     - run
     - first failure
   * - products reach the accumulators one cycle late
     - ``dr5``
     - beat 0 of the first spectrum
   * - the dump does not clear the accumulator
     - ``dr1``
     - beat 0 of the first spectrum
   * - ``INT_ROUNDS`` not latched at the start
     - ``dr9``
     - first spectrum never arrives
   * - a flush round between integrations
     - ``workload``
     - second spectrum outside its window
   * - divider stopped at once on reset entry
     - ``dr8``
     - ``m_axis_aclk`` out of frame
   * - no DED flag from slot A
     - ``dr3``
     - ``STATUS.LAST_DED``
   * - ``IRQ_STATUS`` write sets bits
     - ``apb``
     - ``IRQ_STATUS`` read
   * - ``m_axis_tvalid`` kept in reset
     - ``dr4``
     - ``m_axis_tvalid`` in reset
   * - table access waits during the sample reset
     - ``dr6``
     - wait states on a failing access
   * - overrun not counted
     - ``overrun``
     - ``OVERRUN_COUNT``
   * - half swapped one round early
     - ``dr2``
     - beat 0 of the first spectrum

The checks of unnamed bits in ``apb`` were each seen to fail on a wrong
input in a scratch copy: a fault planted in ``acs_regs``, a wrong model with
the case written again from it, or a wrong word in the case file.

.. list-table::
   :header-rows: 1
   :widths: 55 45

   * - wrong input
     - first failure in ``apb``
   * - ``INT_ROUNDS`` bound judged on all 32 bits, in the RTL or in the model
     - the write of 0xFE00_0000 to ``INT_ROUNDS``
   * - a write of unnamed ``IRQ_STATUS`` bits clears every bit, in the RTL
       or in the model
     - ``IRQ_STATUS`` read after that write
   * - ``CTRL`` enabled only by a write of exactly 1
     - ``CTRL`` read after the write of all ones
   * - ``IRQ_STATUS`` bits 7:4 read as ones
     - the first ``IRQ_STATUS`` read (the run passed before reads compared
       all 32 bits)
   * - ``TABLE_ADDR`` takes bits 13:7 as well
     - ``TABLE_ADDR`` read after the write of its unnamed bits
   * - ``irq`` expected high after ``IRQ_ENABLE`` is written with its
       unnamed bits
     - that ``irq`` check

Mutant survivors
----------------

Five mutants survived the sign-off command's draw for release 1.0. Each
is listed below with the run or check that now catches it, or with the
reason why none can.

.. list-table::
   :header-rows: 1
   :widths: 35 15 50

   * - mutant
     - run or check
     - first failure, or reason
   * - 11, ``acs_bank_ram.sv:21``: ``read_enable`` of bank 5 stuck at 1 at the
       macro's ``ren_in``
     - none
     - The bank reads in every clk_div2 cycle. An extra read changes only
       the macro's output register, which nothing samples outside its own
       reads, so no port shows it
   * - 13, ``acs_clock_gate.sv:8``: ``ENA`` of group 10's clock gate stuck at 1
     - none
     - The group's clock is never cut. What the group accumulates while
       idle is cleared by the flush round that starts every integration from
       idle, whose dumps are dropped (:doc:`specification`, Integrations),
       so no port shows it
   * - 18, ``acs_correct.sv:304``: bit 7 of row 0 of ``S x R`` stuck at 0
     - ``correct``
     - spectrum 7 (``N`` = 2,147,677,603), beat 0 one below the model's.
       Row 0 takes the digit ``{S << (33 - e)}[2:0]`` and is 0 unless
       ``e`` is 31 or more, that is ``N`` of at least 2\ :sup:`31` valid
       samples (4,194,304 rounds), against 24 rounds in the longest bench
       integration. Even then the bit is worth 2\ :sup:`e-26` in ``S x R``
       and changes ``r`` only where ``S x R`` lies that close above a
       multiple of 2\ :sup:`e+5`
   * - 105, ``acs_regs.sv:508``: ``status_capture`` stuck at 1 for the level
       counts
     - ``workload``, ``dr1``, ``dr3``, ``dr5``, ``dr9``
     - ``SPECTRUM_COUNT`` read 0 after ``LEVEL0_LO`` showed the first
       spectrum. The level registers follow the bridge's held snapshot at
       once and lead the other status registers by five or six pclk cycles
   * - 107, ``acs_bridge.sv:188``: ``table_start`` stuck at 1 for ``tbl_addr_q``
     - none
     - ``tbl_addr_q`` then follows ``TABLE_ADDR`` in every clk_div2 cycle,
       but it reaches the table only on the clk_div2 edge that starts an
       APB access, at most six clk_div2 cycles (9.6 ns, one of them for a
       metastable synchronizer) after the request toggle changes on a pclk
       edge. ``TABLE_ADDR`` changes only on a pclk edge, by a write, which
       cannot come while the table transfer waits, or by ``presetn``. A
       ``presetn`` that resets it on the toggle's own edge reaches the
       bridge's link reset through two clk_smp flops before the toggle has
       passed its two clk_div2 flops, so no access starts, and the next pclk
       edge comes 10 ns after the toggle, when the access has been made.
       ``rst_smp_n`` clears the request. No input sequence at the
       specified pclk period shows the mutant

The sign-off design check refuses a bench that binds a checker into the
design, so bank reads and group clocks while the block is idle cannot be
checked by the bench.

The draw was run again on the same RTL (``--only
lock,design,bench,coverage,mutants``), which drew the same 50 mutants.
All five checks pass, with 100% of lines and branches covered.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - draw
     - release 1.0
     - rerun
   * - all modules (at least 26 of 30)
     - 27 caught
     - 27 caught
   * - control logic (at least 14 of 20)
     - 18 caught
     - 19 caught

Mutant 105 is now caught (the command records ``dr9``). Mutants 11, 13
and 107 survive for the reasons above. Mutant 18 survives in the draw
because the draw counts only the bench, and ``correct`` is an own check.
The twelve runs took 4.6 s of simulation together (5.3 s before).

RTL freeze
----------

The RTL is frozen at commit 4498abd. Its last two changes came from the
first layout runs and the own checks: the sample reset in six copies, one
for each unit, after the placed timing showed the single reset flop's
fan-out as the worst path of every sample clock, and a reset on the
``m_axis_tlast`` register after the four-state run found ``m_axis_tlast``
unknown from E0 until the first beat. From the freeze on, an RTL change
needs a reason from a report, a review finding or a failing test, given in
its commit and in the run records.

One such change followed run r11, whose clock report showed that the flop
dividers, with about 205 ps of divider, inverter, buffer and bypass mux
ahead of the divided trees, could not meet the insertion limits and the
crossing skew together (394, 530 and 475 ps of insertion at SS). The
divided clocks now come from two root clock gates in ``acs_clkgen``
(specification, section Clocks), and the review of that change gave DR-14
to DR-19. Only ``acs_clkgen`` and its instance in ``bootes_acs`` changed,
and ``acs_clock_mux`` went with the bypass muxes.

A second followed run r13, whose sign-off gate-level simulation of the
synthesized netlist failed every bench run from one of its three random
power-up states: ``m_axis_tvalid`` high while ``m_axis_aresetn`` was low,
20 ns into the reset (DR-20). ``m_axis_tvalid`` is now the valid register
masked by the stream reset register, in ``acs_correct``; nothing else
changed.

Own checks
----------

The sign-off command does not measure the targets below, so the project
checks them with its own scripts. ``make signoff`` runs them all beside
the sign-off run, through ``scripts/own_checks.sh``, and a miss stands in
``signoff/pending`` under the key given here. Each script has a bad-input
test, and each test passes only when every fault that it plants is caught.

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - key
     - check
     - bad-input test
   * - ``fourstate``
     - ``scripts/fourstate.sh``: Icarus Verilog, four-state, every flop and
       SRAM starting at X (``unknown_at_power_up`` confirms it for the
       clock generator). From E0 on, no control output (``m_axis_aresetn``,
       ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_aclk``, ``pready``,
       ``pslverr``, ``irq``, ``scan_out``) is X or Z and APB reads return no
       unknown bit. ``clk_div2``, ``clk_div4`` and ``m_axis_aclk`` rise with
       ``clk_smp`` at every E0 (``rise_at_e0``) and keep their intervals
       from the first E0 on, probed at the root gates' outputs
       (``intervals_clk_div2``, ``intervals_clk_div4``,
       ``intervals_m_axis_aclk``). In a long reset both divided clocks take
       edges in the run-on and then stay low with the stream
       (``reset_taken``, ``long_reset_quiet``), and 32 requests of one to
       eight cycles from every frame phase are each taken and end at an E0
       (``short_resets``). The bench cannot probe the divided clocks, because
       the sign-off design check refuses a bench that reaches inside the
       design, so these clock checks live here.
     - ``scripts/fourstate_faults.sh``: nine RTL faults (release phase
       moved, counter never loaded, no run-on, forwarded clock a cycle late,
       an initial value that hides X, the counter forced in reset, the
       release count not held in a request, two missing resets), each
       caught, and the runs that give no verdict (time-out, compile error,
       an ``initial`` statement, doctored logs) refused
   * - ``correct``
     - ``scripts/check_correct.sh``: ``acs_correct`` alone in Icarus
       Verilog (``tb/correct_tb.sv``), with a stand-in for the readout and a
       receiver that stalls the stream, against ``tests/cases/correct.hex``.
       The case holds 15 spectra of 128 lags, with ``N`` from 0 to
       2\ :sup:`34` - 1 and ten of them at 2\ :sup:`31` or more, which no
       bench run reaches. Half the lags of each spectrum have sums whose
       product ``S x R`` lies just above or just below a multiple of
       2\ :sup:`e+5`, so that ``r`` sits beside a step of the floor, with the
       identity table. The others have random sums and tables, saturating
       ones among them. Every beat, ``N`` and the level counts are compared
       with the model's, and a run passes only on one ``CORRECT PASS`` line
       at its end
     - ``scripts/check_correct_faults.sh``: bit 7 of row 0 of ``S x R``
       stuck at 0 and the shift of ``S`` one place off, each caught, and a
       compile error and a missing case file refused
   * - ``latency``
     - ``scripts/check_latency.sh``: the ``dr5`` run on its own, at most
       seven clk_smp cycles from the ports to the accumulators
     - ``scripts/check_targets_faults.sh``: high, missing and garbled
       latency lines
   * - ``design_place``, ``design_final``
     - ``scripts/check_design.tcl``: the SLVT share of all standard cells
       (at most 32%), and at placement the utilization over the L-shaped
       core (cells and macros over the core polygon, from 47.5% to 65%, with
       ``CORE_UTILIZATION`` at 48)
     - ``scripts/check_targets_faults.sh``: a database swapped to 40% SLVT,
       one with cells removed, an unknown master, a missing block
   * - ``clocks_MODE_CORNER``
     - ``scripts/check_clocks.tcl`` on the routed database with its
       extracted parasitics, in ``func`` and ``shift`` at SS and FF, with the
       sign-off constraints as read: every register clocked (none unclocked
       in either mode), a built tree for every clock, insertion delay of
       each domain (``clk_smp`` at most 350 ps, ``clk_div2``, ``clk_div4``
       and ``m_axis_aclk`` at its pin at most 420 ps; in shift each branch
       of ``scan_clk`` against the same figures), skew within each domain
       and between ``clk_smp`` and each divided clock at their crossing
       flops (at most 80 ps). Leaves are traced to the ``clk_smp`` port or
       to a root clock gate. ``MODE=handoff`` writes the crossing skew of
       both modes at both corners for the hand-off views
     - ``scripts/check_clocks_faults.sh``: a placed database without a
       tree, 24 buffers before one region register (also in the hand-off
       mode), a root gate held closed in shift, and ``scan_en`` held at 1 in
       shift, each caught
   * - ``scan_shift``
     - ``scripts/scan_shift/run.sh``: the netlist written from the routed
       database, in Icarus Verilog with the kit's cell models. Each chain is
       traced from ``scan_in`` to ``scan_out`` and held to the stitcher's
       report, then two patterns are shifted through all eight chains, the
       sample-side chains on clk_smp and the pclk chain on pclk, and every
       bit out is compared after the first pattern has flushed every X
     - ``scripts/scan_shift/faults.py``: a broken link, two chains
       crossed, a lockup latch bypassed, a pclk flop on clk_smp

The shift simulation has no delays beyond a small clock-to-output delay, so
it cannot show a hold or skew problem in shift; those belong to timing in
the ``shift`` mode. The four-state run is a zero-delay RTL run from the
power-up reset only.

Saturation count (release 1.1)
------------------------------

Release 1.1 adds ``CLIP_COUNT``, ``IRQ_STATUS`` bit 4 (``CLIP``) and its
enable, and the identifier 0x4143_5302 (:doc:`specification`, section
Saturation count, and :doc:`interface`). The bench patch of the ECO adds
the tests below to the existing runs, so the bench keeps its twelve runs and
every check of release 1.0. The model of the ECO gives every expected count,
and each case is still written only when all 21 latency points agree.

Wherever a run reads the valid count of a spectrum, it now reads
``CLIP_COUNT`` too. The random tables of the 1.0 runs hold
extreme words in lags 7 to 72, so those spectra saturate one to three lags
in step 4. In ``apb`` the 1.0 checks read ``IRQ_ENABLE`` back as 0x1F after
a write of all ones, ``ID`` as 0x4143_5302, and 0x058 as a mapped read-only
register: it reads 0, and a write completes with ``pslverr``. Its writes of
unnamed bits leave bit 4 out (0xFFFF_FFE0), and a write of 0xFFFF_FFF0, the
unnamed bits of release 1.0, to ``IRQ_ENABLE`` reads back 0x10.

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - run
     - what it adds
     - expected
   * - ``dr1``
     - Six more spectra with the identity table and a few words written
       between them. A valid tail of one block at the end of group 0's window
       with three or four blocks after it gives ``N`` = 8 and saturates lags
       8 to 17 or 8 to 25 in step 2. The constant +3 input over 8 rounds
       (``N`` = 4096, every lag 9.0) meets table words whose step 4 result is
       exactly 2\ :sup:`31` - 1 or -2\ :sup:`31`, or one past them. A tail of
       nine valid blocks with ten after it (``N`` = 72) puts lag 24 at
       exactly 16 x ``N``, which is 2\ :sup:`31` - 1 after step 2 with the +3
       input and -2\ :sup:`31` with runs of 24 samples of +3 and -3, while lag
       0 lands on 2\ :sup:`31` - 1 in step 4. ``IRQ_ENABLE`` holds ``CLIP``
       alone, and ``IRQ_STATUS`` and ``irq`` are read after each spectrum and
       then cleared.
     - ``CLIP_COUNT`` 10 (step 2 only), 4 (step 4 only, lags 83 and 84 on
       the bounds), 18 (lag 20 in both steps), 11 (lag 0 in step 4, lags 8 to
       17 in step 2), 0 and 0 (on the bounds). ``IRQ_STATUS`` 0x11 and
       ``irq`` high after the first four, 0x01 and ``irq`` low after the
       clean ones
   * - ``dr3``
     - ``CLIP_COUNT`` after each spectrum with an injection. The double-bit
       errors found in slot A leave large sums in lags 47 and 50, which
       saturate in step 2.
     - 2, 3, 3, 2, 2, 2
   * - ``dr4``
     - ``CLIP_COUNT`` in both sample resets and in the first pclk cycle after
       ``rst_smp_n`` rises (no wait state). A second ``rst_smp_n`` alone cuts
       a readout after ``CLIP`` was set by the spectrum before it:
       ``IRQ_STATUS`` and ``irq`` in the reset, ``IRQ_STATUS`` in the first
       pclk cycle after it and right after E0 with ``irq``, the status
       600 ns later, and the first spectrum after the restart.
     - ``CLIP_COUNT`` 0 in reset and after it. ``IRQ_STATUS`` 0x11 in the
       reset, in the first cycle after it and after E0, with ``irq`` high,
       ``SPECTRUM_COUNT`` 0. After the restart ``CLIP_COUNT`` 3,
       ``IRQ_STATUS`` 0x11
   * - ``dr7``
     - ``presetn`` alone twice while a readout is held at its last beat,
       with ``CLIP_COUNT`` and then ``IRQ_STATUS`` in the first pclk cycle
       after it rises. The spectrum before has ``CLIP_COUNT`` 2 and the held
       one 3, through a table word written between them.
     - ``CLIP_COUNT`` 0 or 2 in the first cycle, ``IRQ_STATUS`` 0,
       ``IRQ_ENABLE`` 0, ``irq`` low. After 1.5 us ``CLIP_COUNT`` 2 and
       ``IRQ_STATUS`` 0. After the held spectrum ``CLIP_COUNT`` 3,
       ``IRQ_STATUS`` 0x11, ``irq`` high
   * - ``apb``
     - ``IRQ_ENABLE`` bit 4 alone: writes of bits 0 to 3 to ``IRQ_STATUS``,
       and ``irq`` with ``IRQ_ENABLE`` 0x10 and 0x0F. Then five back-to-back
       spectra of 25 rounds with a write of ``CLIP`` to ``IRQ_STATUS`` timed
       against the snapshot of each.
     - ``CLIP_COUNT`` 1. ``IRQ_STATUS`` 0x10 after a write of 0x0F with
       ``irq`` high, ``irq`` low with ``IRQ_ENABLE`` 0x0F, 0x10 after a
       write of 0xFFFF_FFE0, 0 after a write of 0x10. ``CLIP`` stays set
       when the write is decoded on its edge
   * - ``clip`` (in the ``dr1`` run)
     - A case of its own with every lag saturated, or all but one. The
       constant +3 input over 4 rounds (every lag 9.0) meets a table whose
       every word puts step 4 one past a bound, high on odd lags and low on
       even ones, and then the same table with lag 95 on the bound. A valid
       tail of one block with 60 after it (``N`` = 8) takes every lag from
       8 on past 16.0 in step 2, first under those words, so that those lags
       saturate in step 4 too, then under the identity table, with words
       that take lags 0 to 7 (lag m reads 9 x (8 - m) / 8) past a bound in
       step 4 but lag 6 onto it. Then ``rst_smp_n`` alone in the next integration, with
       a write of ``CLIP`` to ``IRQ_STATUS`` in the reset, and a clean
       spectrum after the restart.
     - ``CLIP_COUNT`` ``LAGS``, ``LAGS`` - 1, ``LAGS``, ``LAGS`` - 1 (96,
       95, 96, 95 at the ``LAGS`` built), ``IRQ_STATUS`` 0x11 and ``irq``
       high after each. In the reset ``IRQ_STATUS`` 0x11 and ``CLIP_COUNT``
       0, then ``IRQ_STATUS`` 0x01 and ``irq`` low after the write, 0x01 in
       the first pclk cycle after the reset and after E0. ``CLIP_COUNT`` 0
       and ``IRQ_STATUS`` 0x01 after the clean spectrum

The meeting write needs the pclk edge on which the snapshot sets ``CLIP``.
With ``IRQ_ENABLE`` at 0x10, ``irq`` rises on the next pclk edge, so the
testbench takes that edge from ``irq`` and counts it from the edge after
the spectrum's last beat. After the first spectrum of the series it only
measures the edge. After each of the other four it issues one write of 0x10
whose setup cycle ends on the measured edge, which is where a transfer is
decoded (:doc:`interface`, section APB), and then finds the actual edge
again. A write decoded on or before that edge must leave
``CLIP`` set, in ``irq`` and in a read of ``IRQ_STATUS``, and a later one
must clear it. The run fails when ``CLIP`` is not set within 64 pclk cycles
of the last beat or when no write met the snapshot. Because 25 rounds are
exactly 128 pclk cycles, every spectrum ends at the same pclk phase. In the
bench run ``CLIP`` was set 6 pclk edges after each last beat, and all four
writes met it.

The testbench of release 1.1 takes a list of cases in ``+test``, and the
``dr1`` run is ``+test=dr1,clip``, because the sign-off command allows no
thirteenth run. At the end of one case both resets are asserted until
``m_axis_aresetn`` is low and 64 clk_smp cycles more, and the next case then
starts from its own boot, with its epochs, spectra and anchors counted from
0 and its own watchdog time. The clock and stream checks run through the
change.

A ``CLIP_COUNT`` read that depends on ``LAGS`` is written to the case file as
the count of lags 0 to 95 and one count for each further group of eight
lags, and the testbench adds up the groups that its ``LAGS`` holds. The
``CLIP`` bit is taken as settled only when lags 0 to 95 saturate. The
``clip`` case also passed in scratch builds with ``LAGS`` at 112 and 128
(112 and 128 lags counted), which the sign-off bench cannot run, since it
keeps the default ``LAGS``.

Four readings join the settled points of release 1.0:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - point
     - reading
   * - ``irq`` and ``IRQ_STATUS``
     - ``irq`` is a pclk register of ``IRQ_STATUS`` and ``IRQ_ENABLE``, one
       pclk edge behind them. Only the ``CLIP`` write series relies on it
   * - status registers right after ``presetn``
     - read 0 until the snapshot that restores them arrives, so a read in
       the first cycle may return 0 or the restored value. The runs expect
       either one there and the restored value 1.5 us later
   * - ``IRQ_STATUS`` during and right after a sample reset
     - every bit keeps the value that the reset found, less the bits that a
       write clears in the reset (:doc:`interface`, section Resets). The
       model refuses such a read when an event's snapshot may still have been
       on its way to pclk when the reset arrived
   * - a write of 1 to ``CLIP`` and the snapshot that sets it
     - not settled by the model, since the latency is open. The testbench
       judges the write series above itself, and the model treats ``CLIP``
       as open from the first timed write until the next clear

For these tests the model gained two script operations: ``clip_race``,
which stands for one write of the series, and a read that expects 0 or the
settled value.

Before the runs went into the patch, ten faults were planted one at a time
in a copy of the patched RTL, and each was caught by the run named.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - planted fault
     - run
     - first failure
   * - no step 2 flag beyond ``norm_over_q``
     - ``dr1``
     - ``CLIP_COUNT`` 0, expected 10
   * - no step 4 flag
     - ``dr1``, ``dr3``, ``dr4``, ``dr7``, ``apb``
     - ``CLIP_COUNT`` 0 (``dr1``, expected 4)
   * - a value on a step 4 bound counted
     - ``dr1``
     - ``CLIP_COUNT`` 6, expected 4
   * - a value on a step 2 bound counted
     - ``dr1``
     - ``CLIP_COUNT`` 1, expected 0
   * - a lag saturated in both steps counted twice
     - ``dr1``
     - ``CLIP_COUNT`` 19, expected 18
   * - a write of 1 clears ``CLIP`` when it meets the snapshot
     - ``apb``
     - ``CLIP`` never set after spectrum 3
   * - ``CLIP`` set by every snapshot with a count other than 0
     - ``dr1``, ``apb``
     - ``IRQ_STATUS`` 0x11 after a clean spectrum, expected 0x01
   * - ``CLIP`` set by the first snapshot after ``presetn``
     - ``dr7``
     - ``IRQ_STATUS`` 0x10, expected 0
   * - the held count kept through the sample reset
     - ``dr4``
     - ``CLIP_COUNT`` 3 after the reset, expected 0
   * - the pclk count kept through the link reset
     - ``dr4``
     - ``CLIP_COUNT`` 1 in the sample reset, expected 0

The checks added with ``clip``, the reads of ``IRQ_STATUS`` in a sample
reset and the unnamed bits of ``apb`` were each seen to fail on a wrong
input in a scratch copy: a fault planted in the RTL, a wrong model with the
cases written again from it, or a wrong word in a case file.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - wrong input
     - run
     - first failure
   * - bit 6 of the spectrum's count held at 0 (RTL)
     - ``clip``
     - ``CLIP_COUNT`` 0x20, expected 0x60 for 96 lags. ``dr1`` alone
       passes
   * - a value on a bound counted (model)
     - ``clip``
     - ``CLIP_COUNT`` 0x5F, expected 0x60
   * - ``CLIP`` cleared while the sample side is in reset (RTL)
     - ``dr4``, ``clip``
     - ``IRQ_STATUS`` 0x01 in the reset, expected 0x11
   * - ``IRQ_STATUS`` taken as 0 in reset (model)
     - ``dr4``, ``clip``
     - ``IRQ_STATUS`` 0x11 in the reset, expected 0
   * - writes of ``IRQ_STATUS`` ignored in the sample reset (RTL)
     - ``clip``
     - ``IRQ_STATUS`` 0x11 after the write, expected 0x01
   * - bit 5 of a write also clears ``CLIP`` (RTL)
     - ``apb``
     - ``IRQ_STATUS`` 0x0F after a write of 0xFFFF_FFE0, expected 0x1F
   * - ``CLIP`` flipped in the expected first-cycle read (case file)
     - ``dr4``, ``clip``
     - that read
   * - the counts of lags 96 to 127 left out (case file), ``LAGS`` 128
     - ``clip``
     - ``CLIP_COUNT`` 0x80, expected 0x60 for 128 lags. At ``LAGS`` 96 the
       same case passes

The sign-off command ran on the patched copy (``--only
lock,design,bench,coverage,mutants``). All five checks pass. The twelve
runs took 4.2 to 6.3 s of simulation together in the five bench checks run
with the tests in place, against 4.4 s before they were added. Lines and branches are
100% covered (796 and 318). The mutant draw caught 27 of 30 in all modules
(at least 26) and 19 of 20 in the control logic (at least 14). The one
mutant drawn in the new logic (the spectrum count condition of the
``CLIP`` set) is caught by ``dr1``. The survivors are 11, 13 and 107 of
release 1.0 and the row-0 bit of ``S x R`` (now 19), for the reasons given
under Mutant survivors.

With ``clip``, the reads in the sample resets and the unnamed bits in
place, the same four checks were run again on the patched copy (``--only
design,bench,coverage,mutants``; the lock check was run on the project
itself) and pass. The twelve runs took 7.6 s of simulation together,
against 6.2 s before in the same setting. Lines and branches stay at 100%
(796 and 318), and the draw of the same 50 mutants again caught 27 of 30
and 19 of 20, with the same four survivors.
