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

The design is **not signed off**. RTL, bench, constraints and the flow
through placement are complete, and the first full pass to GDS is under
way: the clock trees, their repair and global routing exist, detailed
routing and the full sign-off do not yet. The RTL is not yet frozen.

The placement figures come from run r05 of `runs/` (commit 44e9c75) and the
clock tree figures from run r06 (commits 44e9c75 to 4498abd). The RTL of
this commit adds six sample reset copies and a reset on `m_axis_tlast`
since r05. The bench, coverage and mutant figures are from this commit.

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
| clk_smp insertion delay, SS | at most 350 ps | 368 ps | r06, tree E, placement estimate |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 493 ps, 439 ps | r06, tree E |
| skew within clk_div2, SS | at most 80 ps | 135 ps | r06, tree E |
| divided leaves after clk_smp at the region registers | 0 to 60 ps | 46 ps between means with both corners loaded, 37 to 104 ps at SS alone (`scripts/check_clocks.tcl`) | r06, tree E |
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
  (`runs/r01_trial_synthesis.rst`).
- Self-checking testbench, twelve runs, all passing on the RTL. Coverage
  passes, and mutants pass their bars (27 of 30 and 18 of 20); the five
  survivors and why no run sees them are listed in
  `runs/r03_bench_and_mutants.rst`.
- Constraints for func and shift, Tcl flow through placement, scan
  replacement and stitching into eight chains, floorplan check. A clean
  checkout rebuilds the placed design with the same figures (r04).
- The correction's multipliers are radix-8 since commit 44e9c75 (about
  18,700 cells instead of 20,900), which gained 39 to 54 ps on every sample
  clock (r05).

Open:

- The block is larger than planned: 75,081 cells placed at `LAGS` = 96, the
  smallest value allowed, against about 50,000. Each lag takes about 390
  cells against 300 planned, and the correction about 18,700. Mapping the
  312.5 and 625 MHz units for area is the first step.
- Clock trees, routing, GDS, full sign-off in both modes and corners, the
  four-state run, the scan shift simulation and the skew script.
- The `[[crossing]]` entries are written but not yet checked, because the
  crossings check needs the final netlist.
- The sample reset's fan-out from the clock generator at the notch corner is
  the worst placed path of every sample clock (r05).
- `signoff run --early` on the placed database passes. No full sign-off run
  has been made yet, so `signoff/pending` is not written.
- The clk_div4 registers, `m_axis_aresetn` among them, take the power-up
  reset only in the sixteen cycles before `E0`, because the divider stops
  before its first clk_div4 edge (`doc/integration.rst`).
