# Bootes-ACS

Bootes-ACS is a two-bit autocorrelation spectrometer block for one IF band of
a limb-sounding radiometer's back end. It takes eight four-level samples and a
valid bit on every cycle of a 1.25 GHz sample clock (10 GS/s), correlates
every sample pair over 96 lags, accumulates the lag sums in eight SEC-DED
protected register-file banks on a 625 MHz divided clock, and streams
normalized, offset- and gain-corrected spectra on a 64-bit AXI4-Stream at
312.5 MHz. Control is an APB slave on its own 100 MHz clock. The block is one
flat level, `bootes_acs`, in ASAP7, with an L-shaped outline and nine SRAM
macros.

![placed bootes_acs, cells coloured by unit](runs/r05_placement_radix8.png)

The specification, ports and registers, microarchitecture, sizing,
floorplan, verification plan and design review are in `doc/`
(reStructuredText, start at `doc/index.rst`).

## Status

The design is **not signed off**. RTL, bench, constraints and every flow
stage exist, and the RTL is frozen at commit 4498abd. The first full pass
reached global routing with no overflow and setup met at SS; its detailed
routing stopped on the pins of one SRAM bank (DRT-0255, run r07), so there
is no GDS and no sign-off verdict yet.

The placement figures come from run r05 of `runs/` (commit 44e9c75), the
clock tree figures from run r07 (the tree stage of commit 44d9c46 on the
placement of 4498abd, global-route parasitics), in the working tree. The RTL of
this commit adds six sample reset copies and a reset on `m_axis_tlast`
since r05. The bench, coverage and mutant figures are from that frozen RTL (run r08).

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | bench `workload` |
| port to accumulator latency | at most 7 cycles | 5 cycles | bench `dr5`, `scripts/check_latency.sh` |
| line and branch coverage of all runs | at least 90% | 100% and 100% | sign-off `coverage` |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants` |
| clk_smp setup at SS, placed, ideal clocks | 0.8 ns | +74.1 ps | r05 |
| clk_div2 setup at SS, placed | 1.6 ns | +66.5 ps | r05 |
| clk_div4 setup at SS, placed | 3.2 ns | +88.3 ps | r05 |
| starting utilization over the L | 48% | 48.5% | r05 |
| SLVT share | at most 32% | 13.4% | r05 |
| cells, placed | about 50,000 planned, 100,000 ceiling | 75,081 | r05 |
| clk_smp insertion delay, SS | at most 350 ps | 421 ps | r07, global routes |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 561 ps, 510 ps | r07 |
| skew within clk_div2, SS | at most 80 ps | 148 ps | r07 |
| region registers' clk_div2 leaves after clk_smp, SS | 0 to 60 ps | 33 to 107 ps | r07 |
| setup after global routing and repair, SS | met | +5.1 ps (clk_div2), +8.3 ps (clk_div4) | r07 |
| hold after repair, FF | met | +5.0 ps | r07 |
| global-route overflow | 0 | 0 | r07 |
| IR drop, DRC, LVS, routed timing | see `doc/specification.rst` | not measured yet | |

## Test command

```
bash .ci/run
```

It runs `make ci`, which needs the machine's tools: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off and which the project
needs installed. `make ci` runs

1. the model's unit tests and a check of the case files against the model,
2. `signoff run signoff/bootes_acs.toml --only lock,design,bench,coverage,mutants`,
3. the flow through placement (`make ci-place`), which fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply pin,
4. `signoff run signoff/bootes_acs.toml --early` on the placed database,
5. `scripts/check_floorplan.tcl`, which holds the placed design and the
   flow's settings to the floorplan and scan targets, and its bad-input test,
6. the own checks that need no layout beyond placement: the SLVT share and
   utilization (`make check-design`), the latency (`make check-latency`),
   the four-state run (`make fourstate`) and the bad-input tests of these
   (`make fourstate-faults check-targets-faults`).

`make signoff` builds the layout to GDS (`make gds`: synthesis, floorplan,
placement, clock trees, repair, hold repair at the fast corner, global and
detailed routing, fill, GDS), runs `signoff run signoff/bootes_acs.toml`
with both modes (`func`, `shift`) at the slow and fast corners, and then
`scripts/own_checks.sh`, which runs every own check (the above, the clock
insertion and skew check in both modes at both corners, and the scan shift
simulation on the routed netlist) and accepts a miss only while
`signoff/pending` lists it. The design is flat, so the sign-off timing is
the flat timing. Every stage reruns only when the content of its inputs
changes. Other targets: `make synth`, `make place`, `make cts`, `make grt`,
`make route`, `make cases`, `make clean`.

## Closed and open

Closed:

- Specification, interface, microarchitecture and design review table in
  `doc/`.
- Python reference model (`model/`, 40 unit tests) and generated cases
  (`tests/cases/`).
- Full RTL at `LAGS` = 96, chosen from the trial synthesis counts
  (`runs/r01_trial_synthesis.rst`). **RTL freeze at commit 4498abd**
  (`doc/verification.rst`, section RTL freeze): an RTL change now needs a
  reason from a report, a review finding or a failing test.
- Self-checking testbench, twelve runs, all passing on the RTL. Coverage is
  100% of lines and branches and runs in CI; mutants pass their bars (26 of
  30 and 18 of 20, r08).
- Own checks, each with a bad-input test that fails on its planted faults:
  four-state run, latency, SLVT share and utilization, clock insertion and
  skew, scan shift simulation (`doc/verification.rst`, section Own checks).
  The four-state run found `m_axis_tlast` unknown after reset, which the
  RTL now resets. The scan shift simulation passes through all eight chains
  on the global-routed netlist, with the tree and 5,400 hold buffers (r07).
- Constraints for func and shift, and the Tcl flow through every stage to
  GDS under make, with a database saved after each stage. Scan chains are
  replaced and stitched on the placed database.
- Clock trees to the plan's structure (`doc/microarchitecture.rst`, section
  Clock trees): divider clustered at the `clk_smp` pin and clocked ahead of
  the tree with its lockup latch, generated clocks on the buffers after the
  divider flops, and a delay chain at the `clk_smp` root that brings the
  region registers' `clk_div2` leaves after the `clk_smp` leaves (r06).
- Hold repair in a fast-corner session of its own; global routing with no
  overflow, setup met at SS after its repair (r07).

Open:

- Detailed routing of the first pass stopped on two nets at bank 4's pins
  (DRT-0255, r07), so there is no GDS, no fill and no `make signoff` run yet,
  and `signoff/pending` holds only the own clock checks' misses. Every bank
  pin lies 30 nm off the M4 track grid (DRT-0418), because the banks stand
  at y = 140.670 um; the floorplan must put them on every eighth row
  without breaking the power grid above them (r07).
- Clock tree targets (r07, global routes, SS): `clk_smp` insertion 421 ps
  against 350, `clk_div2` 561 and `clk_div4` 510 ps against 420, skew within
  `clk_div2` 148 ps against 80, and the region registers' divided leaves 33
  to 107 ps after `clk_smp` against 0 to 60. The tree stage balances the two
  with both corners loaded, which mixes the corners' latencies of a
  generated clock; the balance belongs in a session with the slow corner
  alone. The clock check counts the divider's lockup latch, clocked ahead
  of the tree by design, among the `clk_smp` sinks.
- The tree stage resizes the clock generator cluster after legalizing it;
  the repair stage legalizes it again.
- In the shift mode, `scan_en` at 1 holds every clock gate's test enable,
  and OpenSTA then passes no clock through the gates. `scripts/check_clocks.tcl`
  measures shift with `scan_en` at 0 and says so.
- The block is larger than planned: 75,197 cells placed at `LAGS` = 96,
  81,641 after the tree and repair, against about 50,000 planned. Mapping
  the 312.5 and 625 MHz units for area is the first step.
- Six mutants survive with the bars met (r08). The new one, bit 7 of a
  partial sum of the correction's normalization, is a gap in the test data
  until a case shows otherwise.
- The `[[crossing]]` entries are written but not yet checked, because the
  crossings check needs the final netlist.
- The clk_div4 registers, `m_axis_aresetn` among them, take the power-up
  reset only in the sixteen cycles before `E0`, because the divider stops
  before its first clk_div4 edge (`doc/integration.rst`).
- The first pass was run in the working tree, not from a clean checkout.
