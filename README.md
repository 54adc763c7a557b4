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

The placement figures below come from run r05 of `runs/`, a clean-checkout
run of commit 44e9c75, whose RTL is the RTL of this commit. The
design is **not signed off**: only the trial-netlist stages (RTL, bench,
constraints, flow through placement) exist. Clock trees, routing, GDS and the
full sign-off are the next work.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | bench `workload` |
| port to accumulator latency | at most 7 cycles | 5 cycles, measured and asserted at most 7 | bench `dr5` |
| clk_smp setup at SS, placed, ideal clocks | 0.8 ns, WNS no worse than -40 ps | +74.1 ps | r05 |
| clk_div2 setup at SS, placed | 1.6 ns | +66.5 ps | r05 |
| clk_div4 setup at SS, placed | 3.2 ns | +88.3 ps | r05 |
| hold at FF, placed, ideal clocks, before hold repair | 0 | 0.0 ps (pclk) | r05 |
| starting utilization over the L | 48% | 48.5% | r05 |
| SLVT share | at most 32% | 13.4% | r05 |
| cells, placed | about 50,000 planned | 75,081 (over plan, see below) | r05 |
| insertion delay, skew, IR drop, DRC, LVS | see `doc/specification.rst` | not measured yet | |

## Test command

```
bash .ci/run
```

It runs `make ci`, which needs the machine's tools: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy, and the
`signoff` command, which is the project's sign-off and which the project
needs installed. `make ci` runs

1. `signoff run signoff/bootes_acs.toml --only lock,design,bench,coverage,mutants`,
2. the flow through placement (`make ci-place`), which fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply pin,
3. `signoff run signoff/bootes_acs.toml --early` on the placed database,
4. `scripts/check_floorplan.tcl`, which holds the placed design and the
   flow's settings to the floorplan and scan targets, and its bad-input test.

Other targets: `make synth`, `make floorplan`, `make place`, `make cases`
(regenerates `tests/cases` from the model), `make clean`.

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
