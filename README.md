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

**The design is not signed off.** The last whole sign-off run (run r13,
the routed design of commit 2c264ff without its ECO) ended SIGNOFF FAIL
with 24 checks passing and four failing: a gate-level simulation from one
random power-up state, one unlisted reset crossing in shift, hold at FF by
3.2 ps on 8 endpoints, and one port without a buffer. Each has a fix in
the commits after r13. The ECO's fix, run on r13's routed database, met
every setup and hold item of a sign-off timing run; the other three were
tried on their own (`runs/r13_whole_chain.rst`). No whole run has taken
them together yet. Sign-off is the installed `signoff` command, which the
project needs.

![routed bootes_acs of run r13, metal 3 to 7](runs/r13_layout.png)

The layout picture is of run r13. The specification, ports and registers,
microarchitecture, sizing, floorplan, integration notes, verification plan
and design review are in `doc/` (reStructuredText, start at
`doc/index.rst`).

## Status

The RTL is frozen, with two changes since the freeze, each after a report
(`doc/verification.rst`, section RTL freeze): the clock generator after run
r11's clock report (commit d1e15fd), and the stream's valid masked by the
stream reset after run r13's gate-level simulation (DR-20, after r13, not
yet in a whole run). Every figure below names its run. Run r13 is the RTL of
d1e15fd with the flow of 2c264ff, built from synthesis to GDS in the
working tree on this machine (`runs/r13_whole_chain.rst`); its final
database was made without the ECO, whose routing did not converge in that
run, and was judged by one whole `signoff run` and every own check. Run r11
is the earlier flop-divider design.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | sign-off `bench` and `goals`, r13 |
| port to accumulator latency | at most 7 cycles | 5 cycles | `scripts/check_latency.sh`, r13 |
| line and branch coverage of all runs | at least 90% | 100% (783 of 783 lines) and 100% (314 of 314 branches) | sign-off `coverage`, r13 |
| mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | sign-off `mutants`, r13 |
| outline | 185.76 x 162.00 um, at most 30,100 um2 | 30,093 um2 | sign-off `goals`, r13 |
| utilization over the L | 48% start | 48.04% placed | own check, r13 |
| SLVT share | at most 32% | 13.38% routed | own check, r13 |
| cells | about 50,000 planned, 100,000 ceiling | 72,392 without buffers and ties (sign-off `size`), 81,101 routed | r13 |
| clk_smp insertion delay, SS | at most 350 ps | 331.0 ps | own check, r13 routed, flow's extraction |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 369.6 ps, 339.4 ps | as above |
| m_axis_aclk at its pin, SS | at most 420 ps | 396.5 ps | as above |
| skew within each domain, SS | at most 80 ps | clk_smp 34.6, clk_div2 71.7, clk_div4 40.3 ps | as above |
| skew of scan_clk in shift, SS | at most 80 ps | 73.2 ps (51.2 at FF) | as above |
| crossing skew clk_smp to clk_div2, clk_div4, SS | at most 80 ps | 65.7, 34.9 ps | as above |
| registers clocked in shift | every one | every one (0 unclocked) | as above |
| setup, sign-off, every mode and corner | met | +37.0 ps (func SS) after the ECO; +33.3 ps without | sign-off `slack`, r13 |
| hold, sign-off | met | +5.2 ps at FF in func and in shift after the ECO (`--only timing`); -3.2 ps on 8 endpoints in the whole run, without the ECO | sign-off `slack`, r13 |
| clock-pin slew at TT | at most 60 ps | 35.4 ps | sign-off `clocks`, r13 |
| slew, capacitance, fanout | Liberty and SDC limits | met; one port (`test_mode`) without a buffer | sign-off `electrical`, r13 |
| detailed-routing violations | 0 | 0 (44 minutes, five iterations) | r13 |
| DRC, LVS (sign-off decks) | clean | clean | sign-off `drc`, `lvs`, r13 |
| IR drop | at most 3% | VDD 1.89%, VSS 1.64% | sign-off `ir`, r13 |
| power at TT, workload run | | 44.3 mW | sign-off `power`, r13 |
| scan shift, all eight chains | passes | see the r13 record | own check, r13 |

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
5. `scripts/check_floorplan.tcl` (`make check-floorplan`), which holds the
   placed design and the flow's settings to the floorplan and scan targets,
   and its bad-input test (`make check-floorplan-faults`),
6. the own checks that need no layout beyond placement: the SLVT share and
   utilization (`make check-design`), the latency (`make check-latency`),
   the four-state run (`make fourstate`) and the bad-input tests of these
   (`make fourstate-faults check-targets-faults`).

These steps run side by side as jobs of one make. The model tests, the
bench and the simulations run beside synthesis and placement, and the
checks on the placed database run together once placement ends. Each
step's output is printed when the step ends, with its finishing time, and
a failed step lets the others finish. The job slots and the cores of the
two sign-off runs are set in `flow/config.mk`, and every tool runs on a
fixed thread count. From a clean clone of 60c5451 with an empty home,
`bash .ci/run` passed in 21 minutes 44 seconds (1,304 s) on an otherwise
idle machine; from 732e0b9, before the RTL change of DR-20, it took 18
minutes 16 seconds (1,096 s) beside a flow run. The flow sets that time:
synthesis (200 s), floorplan, global placement (727 s for the netlist of
60c5451, 561 s for that of 732e0b9, most of it in the single-threaded
buffering of the timing-driven pass), placement (about 160 s) and the
checks on the placed database, which run side by side and end within about
2 minutes of each other, in one chain.

`make signoff` builds the layout to GDS (`make gds`: synthesis, floorplan,
placement with scan stitching, clock trees, repair, hold repair at the fast
corner, global routing with repair and hold repair in func and then in
shift, detailed routing, the hold and slew ECO on the routed database, fill,
GDS), then runs `signoff run signoff/bootes_acs.toml` with both modes
(`func`, `shift`) at the slow, typical and fast corners in the background
(its log in `build/signoff/bootes_acs.run.log`, whose last lines make
prints), and beside it `scripts/own_checks.sh`, which runs every own check
(the above, the clock insertion and skew check in both modes at both
corners, and the scan shift simulation on the routed netlist) and accepts a
miss only while `signoff/pending` lists it, and then `make handoff`. Each of
the three runs to its end, and any failure fails the target.
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, which the
sign-off command writes. The design is flat, so the sign-off timing is the
flat timing. Every stage reruns only when the content of its inputs
changes. On this machine, in run r13 (working tree, stage by stage), synthesis to
global routing took 53 minutes (global placement 10, the tree stage 15,
global routing with its hold passes 15), detailed routing 44 minutes at 12
threads (27.6 GB), the ECO about 56 minutes (its trial, routing every wire
again), fill and GDS 3 minutes; the sign-off run took 30 minutes beside
the own checks (47 minutes, the scan shift simulation 10 of them) and the
hand-off views then took 13 minutes. A whole `make signoff` should take
about four hours.

`make handoff` writes the hand-off views into `build/bootes_acs/handoff/`
from the routed database: the GDS, a LEF abstract, a Liberty model for SS,
TT and FF, the netlist with and without supplies, SPEF, the integration SDC
for func and shift, and the crossing skew report, then holds the views to
the netlist, the die and flat timing (`scripts/check_views.tcl`). None of
them is committed. Other targets: `make synth`, `make place`, `make tree`,
`make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make layout-image` (a picture of the routed GDS), `make check-clocks`,
`make scan-shift`, `make cases`, `make clean`.

## Closed and open

Closed:

- Specification, interface, microarchitecture, floorplan, integration notes
  and design review table in `doc/`, with the revised clocking and the
  review of its departures (DR-14 to DR-19), and DR-20 from the sign-off
  gate-level simulation.
- Python reference model (`model/`, 40 unit tests) and generated cases
  (`tests/cases/`).
- Full RTL at `LAGS` = 96. RTL freeze at commit 4498abd, with two changes
  since, each after a report: the divided clocks from two root clock gates
  opened by a phase counter and `m_axis_aclk` from a `clk_smp` flop under
  its pin (d1e15fd, after run r11's clock report), and `m_axis_tvalid`
  masked by the stream reset register (2902db1, after run r13's gate-level
  simulation).
- Self-checking testbench, twelve runs, all passing on the RTL of 2902db1
  (`signoff --only lock,design,bench,coverage,mutants`), with coverage 100%
  of lines and branches and mutants 27 of 30 and 18 of 20 on that RTL, as
  in r13's whole run. The gate-level
  simulation of 2902db1's synthesized netlist passes every run from all
  four starts (`signoff --only gatesim` in a copy of the project, whose
  final-netlist part had no final database to read).
- Every clock target, in both modes at SS and FF, on the routed r13 with
  the flow's extraction: insertion 331.0 / 369.6 / 339.4 ps and
  `m_axis_aclk` 396.5 ps at its pin (limits 350 and 420), skew at most
  71.7 ps in each domain and 73.2 ps for `scan_clk` in shift (80), crossing
  skew 65.7 and 34.9 ps (80), 0 unclocked registers in shift. The tree
  stage gives the forwarded clock's flop a buffer of its own and holds the
  spread of the sample leaves (r13 record).
- Own checks, each with a bad-input test that fails on its planted faults,
  all passing on r13's final database: four-state run, latency, SLVT share
  and utilization, clock insertion and skew in both modes at both corners,
  scan shift through all eight chains on the routed netlist, floorplan and
  scan structure; the hand-off views' check (below).
- Sign-off on r13: 24 checks pass, among them the RTL comparison,
  equivalence, structure, clocks, IR drop (1.89%), DRC, LVS, routing,
  power and the goals (die area 30,093 um2 against 30,100).
- The outline is fixed at 185.76 x 162.00 um, and the floorplan check holds
  the flow's setting and the die to it.
- CI runs its steps side by side and keeps every check (48 minutes one
  after another before).

Open:

- The design is not signed off. r13's sign-off run failed four checks, and
  the fix of each is committed but has not been through a whole run:
  - `gatesim`: the synthesized netlist from one random power-up state
    (`m_axis_tvalid` high while `m_axis_aresetn` was low); fixed in the
    RTL (DR-20).
  - `crossings`, `unlisted/shift`: the two reset crossings in shift; the
    configuration now lists them, and the check passes on r13's database.
  - `slack`: hold at FF, -3.2 ps on 8 dump-crossing endpoints in func and
    in shift. The ECO's incremental routing did not converge in r13 (592
    and 422 spacing violations around the new cells, then DRT-1231 on a
    neighbour's pin); the ECO stage now rebuilds every wire from the kept
    guides after its repair (5c0c1c1). Run by hand on r13's routed
    database, it routed with no violation in seven iterations, and a
    sign-off timing run (`--only timing`) on the result passed every setup
    and hold item: hold +5.2 ps at FF, setup +37.0 ps at SS (r13 record).
  - `electrical`, `port_buffers`: `test_mode` had no port buffer, because
    `buffer_ports` skips an input under case analysis; global placement now
    buffers it (seen at placement in a copy of the project).
  Only `port_buffers`, which no sign-off run has yet read fixed, stays a
  row of `signoff/pending`.
- The hand-off views' check fails 7 of its comparisons of the Liberty
  models with flat timing, all at the stream ports timed against
  `m_axis_aclk` at its pin: the models are 27 to 75 ps optimistic there
  (r13); the cause is not yet found, and the 5% derates that flat timing
  applies and the models do not were tried and are not it (r13 record).
  Every other view check passes.
- The forwarded clock's flop, inverter and buffer take LVT cells in the
  tree stage since 74db8f1 (r13's inverter and buffer stayed RVT); not yet
  in a run.
- No whole `make signoff` from a clean checkout has run since r10, and no
  release exists. The next is that run, on the commits above.
- CI took 21 minutes 44 seconds on the last commit's code (60c5451)
  against an aim of 20; global placement of the new netlist (727 s) is
  most of it.
- The block is larger than planned: 81,101 cells routed (72,392 without
  buffers and ties) at `LAGS` = 96, against about 50,000 planned.
- Three mutants survive with the bars met.
- r10's RTL comparison counted 942 of 8,651 differing registers where r09's
  counted 913 of 8,694. The two runs' reports count 8,309 and 8,301 clocked
  registers, so they compared different synthesized netlists of the same
  RTL; r09's netlist no longer exists, and the cause of the eight-register
  difference stays open.
