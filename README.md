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

![routed bootes_acs of run r11, metal 3 to 7](runs/r11_layout.png)

The specification, ports and registers, microarchitecture, sizing,
floorplan, verification plan and design review are in `doc/`
(reStructuredText, start at `doc/index.rst`).

## Status

The design is **not signed off**. RTL, bench, constraints and every flow
stage exist, and the RTL is frozen at commit 4498abd.

- Run r10 ran `make signoff` whole from a clean checkout of commit e3f67de,
  in an empty folder: layout to GDS, the sign-off run (**SIGNOFF OPEN**, 24
  checks passing, every miss listed in `signoff/pending`) and every own
  check (all pass or are listed), in 4 hours 36 minutes
  (`runs/r10_clean_checkout.rst`). It rebuilt run r09's design and figures
  unchanged.
- The flow of commits f2aee73 and aae48f7 answers r09's misses (state
  machines kept as in the RTL, the divider flops behind a tree-clocked flop
  in chain 0, scan port buffers, a clock buffer for the early pins, a denser
  M8 grid, a hold repair in shift, a slew margin). Run r11 built it in the
  working tree and judged it with the sign-off checks in two runs, the RTL
  comparison alone and all other checks except bench, coverage and mutants
  (the RTL is unchanged) and record (`runs/r11_third_pass.rst`): the RTL
  comparison, clock structure, port skew, port buffers and IR drop now pass,
  and what misses is setup at SS on two scan inputs (-43 ps), hold at FF on
  two crossing paths (-4.7 ps), and the slew of one placement buffer's
  net. `signoff/pending` lists r11's misses; no whole `make signoff` has
  run on this flow yet.

The figures below come from run r11 (the flow of commit aae48f7 on the RTL
of 4498abd, in the working tree) unless a row names another run. The bench,
coverage and mutant figures are from the frozen RTL (run r08) and were met
again in the r10 sign-off run from a clean checkout.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | bench `workload`, r10 |
| port to accumulator latency | at most 7 cycles | 5 cycles | bench `dr5`, `scripts/check_latency.sh`, r11 |
| line and branch coverage of all runs | at least 90% | 100% and 100% | sign-off `coverage`, r08, r10 |
| mutants caught, all and control | 26 of 30, 14 of 20 | 26 of 30, 18 of 20 | sign-off `mutants`, r08, r10 |
| starting utilization over the L | 48% | 48.5% | r11, placement |
| SLVT share | at most 32% | 12.9% | r11, routed |
| cells | about 50,000 planned, 100,000 ceiling | 82,042 routed, 76,409 synthesized | r11 |
| setup at SS, routed, sign-off | met | -43 ps on 2 endpoints (scan_in[6] and scan_in[5] into divided-clock flops) | r11 |
| hold, routed, sign-off | met | -4.7 ps on 2 endpoints at FF in func; met in every other mode and corner | r11 |
| clk_smp insertion delay, SS | at most 350 ps | 394 ps | r11, extracted |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 530 ps, 475 ps | r11 |
| skew within clk_div2, SS | at most 80 ps | 135 ps | r11 |
| divided leaves after clk_smp at the crossing flops, SS | 0 to 60 ps | 16 to 113 ps (clk_div2), 20 to 100 ps (clk_div4) | r11 |
| slew | at most 320 ps | one net over, up to 330 ps at SS and 347 ps at FF | r11 |
| detailed-routing violations | 0 | 0 | r11 |
| DRC, LVS (sign-off decks) | clean | clean | r11 |
| IR drop on VDD | at most 3% | 1.92% (VSS 1.46%) | r11 |
| scan shift, all eight chains, routed netlist | passes | passes | r11 |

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
placement with scan stitching, clock trees, repair, hold repair at the fast
corner, global routing with repair and hold repair in func and then in
shift, detailed routing, fill, GDS), runs `signoff run signoff/bootes_acs.toml`
with both modes (`func`, `shift`) at the slow, typical and fast corners, and then
`scripts/own_checks.sh`, which runs every own check (the above, the clock
insertion and skew check in both modes at both corners, and the scan shift
simulation on the routed netlist) and accepts a miss only while
`signoff/pending` lists it. The design is flat, so the sign-off timing is
the flat timing. Every stage reruns only when the content of its inputs
changes. On this machine, from a clean checkout, the layout takes 2 hours
28 minutes (detailed routing 90 minutes at 12 threads, 27.7 GB), the
sign-off run 65 minutes and the own checks about 45 (r10). Other targets: `make synth`, `make place`, `make cts`,
`make grt`, `make route`, `make layout-image` (a picture of the routed GDS),
`make eco` (the hold ECO on the routed database, outside the chain and not
converging, r09), `make cases`, `make clean`.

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
- Self-checking testbench, twelve runs, all passing on the RTL, on the
  synthesized and on the routed netlist (sign-off `gatesim`). Coverage is
  100% of lines and branches and runs in CI; mutants pass their bars (26 of
  30 and 18 of 20, r08).
- Own checks, each with a bad-input test that fails on its planted faults:
  four-state run, latency, SLVT share and utilization, clock insertion and
  skew, scan shift simulation, floorplan and scan structure
  (`doc/verification.rst`, section Own checks). The scan shift simulation
  passes through all eight chains on the routed netlist (r09, r10).
- Constraints for func and shift, and the Tcl flow through every stage to
  GDS under make, with a database saved after each stage. Scan chains are
  replaced and stitched on the placed database.
- Macros stand on rows that put their pins on the M4 tracks; the floorplan
  check misses any pin off them (r09). Detailed routing ends with no
  violation.
- Clock trees to the plan's structure (`doc/microarchitecture.rst`, section
  Clock trees), with the divider's cluster sized before it is legalized.
- Full sign-off run on the routed design (r09): SIGNOFF OPEN, with every
  miss in `signoff/pending` with its figure and cause, and the run's
  figures in `runs/signoff.csv`.
- `make signoff` runs whole from a clean checkout to a verdict (r10:
  SIGNOFF OPEN, every own check passed or listed).
- On the flow of aae48f7 (r11): the RTL comparison passes (state machines
  no longer re-encoded), the clock structure and port skew checks pass,
  every port has a buffer, and the IR drop is 1.92% on VDD (limit 3%).

Open:

- Sign-off misses of r11, each a row of `signoff/pending` with its figure
  and cause: setup at SS of -43 ps on `scan_in[6]` and `scan_in[5]`, whose
  first flops are divided-clock flops that the flow-only 50 ps hold budget
  on the scan inputs loaded with nine hold buffers each; hold at FF of
  -4.7 ps on two dump-to-region paths, where the 5 ps margin after global
  routing did not survive extraction (12 ps congested global routing); the
  slew of one BUFx10 placement buffer's net of 106 loads in `u_capture`
  (up to 330 ps at SS, 347 ps at FF, limit 320). The r11 record gives the
  next pass's fixes.
- Clock targets (own check, `signoff/pending` rows `clocks_*`): insertion
  394, 530 and 475 ps at SS against 350 and 420, skew within clk_div2 135
  ps at SS and 90 ps at FF, divided leaves up to 113 ps after clk_smp. The
  divided roots start about 205 ps after the edge, and the trees under them
  have four to six levels.
- No whole `make signoff` has run on the flow of aae48f7: r11 ran stage by
  stage in the working tree, and its sign-off checks ran as two partial
  runs without bench, coverage, mutants and record; `runs/signoff.csv`
  still holds r09's figures.
- The hold ECO on the routed database (`flow/eco.tcl`, `make eco`) does not
  converge: its detailed routing worked on the whole design (r09). It is
  not in the chain to the GDS.
- In the shift mode, `scan_en` at 1 holds every clock gate's test enable,
  and OpenSTA then passes no clock through the gates.
  `scripts/check_clocks.tcl` measures shift with `scan_en` at 0 and says so.
- The block is larger than planned: 75,340 cells placed at `LAGS` = 96,
  82,042 routed (r11), against about 50,000 planned.
- Six mutants survive with the bars met (r08). The newest, bit 7 of a
  partial sum of the correction's normalization, is a gap in the test data
  until a case shows otherwise.
- The clk_div4 registers, `m_axis_aresetn` among them, take the power-up
  reset only in the sixteen cycles before `E0`, because the divider stops
  before its first clk_div4 edge (`doc/integration.rst`).
- The whole pass takes 4 hours 36 minutes here (r10), detailed routing 90
  minutes and the sign-off run's RTL comparison 65 minutes of it.
