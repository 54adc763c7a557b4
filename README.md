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

**The design is not signed off.** The divided clocks were changed to root
clock gates after run r11, and the revised design has been routed with no
violation (run r12) and measured with the flow's own extraction, but not
yet taken through the ECO, fill and GDS or judged by a sign-off run.
Sign-off is the installed `signoff` command, which the project needs.

![routed bootes_acs of run r11 (flop-divider clocking), metal 3 to 7](runs/r11_layout.png)

The layout picture is of run r11, the last routed design, whose divided
clocks came from flop dividers. The specification, ports and registers,
microarchitecture, sizing, floorplan, integration notes, verification plan
and design review are in `doc/` (reStructuredText, start at
`doc/index.rst`).

## Status

The RTL is frozen, with one change since the freeze: the clock generator,
after run r11's clock report (commit d1e15fd, `doc/verification.rst`,
section RTL freeze). Every figure below names its run. Run r12 is the RTL
of d1e15fd with the flow of cee704c less its SRAM clock step (written
after r12's tree stage ran), built stage by stage in the working tree. Its figures come from
placement or global-routing estimates, or from the routed database with the
flow's own extraction and the sign-off constraints; none is a sign-off
figure. Run r11 is the flop-divider design of the
flow of aae48f7, routed and judged by the sign-off checks in partial runs.

| target (specification) | limit | measured | run |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | bench `workload`, bench of 45af98e on the RTL of d1e15fd |
| port to accumulator latency | at most 7 cycles | 5 cycles | bench `dr5`, `scripts/check_latency.sh`, r11 |
| line and branch coverage of all runs | at least 90% | 100% and 100% | sign-off `coverage`, as above |
| mutants caught, all and control | 26 of 30, 14 of 20 | 27 of 30, 18 of 20 | sign-off `mutants`, as above |
| outline | 185.76 x 162.00 um, at most 30,100 um2 | 185.76 x 162.00 um | r12, floorplan |
| utilization over the L | 48% start | 48.2% at the floorplan, 48.4% placed | r12 |
| SLVT share | at most 32% | 13.4% at global routing | r12 |
| cells | about 50,000 planned, 100,000 ceiling | 81,094 at global routing, 76,032 synthesized | r12 |
| clk_smp insertion delay, SS | at most 350 ps | 328.0 ps | r12 routed, own extraction |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 413.8 ps, 339.3 ps | r12 routed |
| m_axis_aclk at its pin, SS | at most 420 ps | 457.5 ps | r12 routed |
| skew within each domain, SS | at most 80 ps | clk_smp 44.9, clk_div2 112.6 (SRAM read clocks), clk_div4 40.2 ps | r12 routed |
| skew of scan_clk in shift, SS | at most 80 ps | 130.6 ps (SRAM read clocks) | r12 routed |
| crossing skew clk_smp to clk_div2, clk_div4, SS | at most 80 ps | 70.5, 41.5 ps | r12 routed |
| registers clocked in shift | every one | every one (0 unclocked) | r12 routed |
| setup at SS, global-route estimates, flow's own timing | met | +6.4 ps (clk_smp), +30.7 (clk_div2), +42.2 (clk_div4), no overflow | r12 |
| hold at FF, global-route estimates, after repair | met | +4.8 ps in func, +5.0 in shift | r12 |
| setup, routed, flow's own extraction | met | +32.4 ps func SS, +323.8 shift SS | r12 |
| hold, routed, flow's own extraction, no ECO | met | -6.5 ps on 13 endpoints at FF in func (dump crossing), +9.7 at SS | r12 |
| slew, routed, flow's own extraction | at most 320 ps | met at SS and FF | r12 |
| detailed-routing violations | 0 | 0 (80 minutes, five iterations) | r12 |
| setup and hold at sign-off | met | -43 ps setup, -4.7 ps hold (flop dividers) | r11 |
| DRC, LVS (sign-off decks) | clean | clean | r11 |
| IR drop on VDD | at most 3% | 1.92% (VSS 1.46%) | r11 |
| scan shift, all eight chains | passes | passes on the clock tree database | r12 (routed netlist: r11) |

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
fixed thread count. From a clean clone of 732e0b9 with an empty home,
`bash .ci/run` passed in 18 minutes 16 seconds (1,096 s), beside a flow
run that was placing the same design with four threads, against 48 minutes
for the same steps run one after another before they ran side by side. The
flow sets that time: synthesis (185 s), floorplan (32 s), global placement
(561 s, most of it in the single-threaded buffering of the timing-driven
pass), placement (164 s) and the checks on the placed database, which
ran side by side and ended within 2.5 minutes of each other, in one chain.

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
`make signoff SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. The design is flat, so the sign-off timing is the flat
timing. Every stage reruns only when the content of its inputs changes. On
this machine, from a clean checkout, the layout of the flop-divider design
took 2 hours 28 minutes (detailed routing 90 minutes at 12 threads, 27.7
GB), the sign-off run 65 minutes and the own checks about 45 (r10); the ECO
and the hand-off views are newer and add to that.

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
  review of its departures (DR-14 to DR-19).
- Python reference model (`model/`, 40 unit tests) and generated cases
  (`tests/cases/`).
- Full RTL at `LAGS` = 96. RTL freeze at commit 4498abd, with one change
  since: the divided clocks from two root clock gates opened by a phase
  counter, and `m_axis_aclk` from a `clk_smp` flop under its pin (d1e15fd,
  after run r11's clock report).
- Self-checking testbench, twelve runs, all passing on the RTL; `dr8` holds
  four two-cycle sample resets and the `m_axis_aclk` interval check runs in
  every run. The four-state run checks both divided clocks and
  `m_axis_aclk` rising with `clk_smp` at every E0, their intervals, the
  run-on and 32 short resets. Coverage 100% of lines and branches; mutants
  27 of 30 and 18 of 20.
- Own checks, each with a bad-input test that fails on its planted faults:
  four-state run, latency, SLVT share and utilization, clock insertion and
  skew in both modes with the sign-off constraints as read, scan shift
  simulation, floorplan and scan structure, hand-off views.
- Shift constraints that clock every register: neither `scan_en` nor
  `test_mode` is held by case analysis, and the clock check counts 0
  unclocked registers in shift (r12 tree; r11 had 5,908).
- The outline is fixed at 185.76 x 162.00 um, and the floorplan check holds
  the flow's setting and the die to it.
- The flow-only hold budget on the scan inputs, r11's setup miss, is gone;
  repair keeps data nets to 32 loads (r11's slew miss).
- The ECO stage on the routed database extracts its parasitics in a session
  of its own, so its router no longer reroutes the whole design (r09), and
  it stands in the chain.
- CI runs its steps side by side: 24 minutes from a clean clone, against
  48.

Open:

- The revised clocking has not been signed off: run r12 is routed with no
  violation and measured with the flow's own extraction only. Hold at FF
  misses by 6.5 ps on 13 dump-crossing endpoints, for the ECO stage to
  repair; setup and slew are met on those figures, so r11's setup and slew
  rows left `signoff/pending`. `runs/signoff.csv` still holds r09's
  figures.
- Clock targets on the routed r12 (`signoff/pending` rows `clocks_*`):
  `clk_div2` skew 112.6 ps and `scan_clk` skew 130.6 ps against 80, from
  delay-buffer chains that the tree builder puts ahead of the SRAM read
  clocks; `m_axis_aclk` 457.5 ps at its pin against 420, with its flop an
  ordinary leaf at the die's far corner. Three
  attempts at `m_axis_aclk` (the best 426.6 ps, a trial outside the chain)
  and two at the SRAM clocks are in `runs/r12_root_gates.rst`; the second
  SRAM attempt, now in the tree stage but not yet in a whole run, gives
  `clk_div2` 389 ps and 70 ps of skew.
- No ECO has completed yet: on r11 its routing was converging (569
  violations after the first iteration) when it was stopped.
- The hand-off views and their check have run on r11's database only.
- No whole `make signoff` has run since r10, and no release exists.
- CI takes 24 minutes against an aim of 20; the flow through placement is
  its critical path (global placement's single-threaded buffering pass, 13
  minutes).
- The block is larger than planned: 77,186 cells after the tree at `LAGS` =
  96 (r12), against about 50,000 planned.
- Three mutants survive with the bars met.
- r10's RTL comparison counted 942 of 8,651 differing registers where r09's
  counted 913 of 8,694. The two runs' reports count 8,309 and 8,301 clocked
  registers, so they compared different synthesized netlists of the same
  RTL; r09's netlist no longer exists, and the cause of the eight-register
  difference stays open.
