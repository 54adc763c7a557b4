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

**Release 1.1** adds the saturation count of the correction: `CLIP_COUNT`
(0x058), the number of lags of the last spectrum that saturated in step 2
or step 4, sent in the status snapshot, an `IRQ_STATUS` bit `CLIP` with its
enable, and `ID` 0x4143_5302 (see `doc/interface.rst`, Release 1.1 against
1.0). It is made as a functional ECO on the routed database of release 1.0:
patches in `eco/` that make applies to a copy, cones of the changed
registers copied into the final database of 1.0, and its own sign-off
configuration `signoff/bootes_acs_sat.toml` with a frozen table (see
`doc/saturation_eco.rst`). **Release 1.1's release run is r24** (`runs/r24_release.rst`): one
uninterrupted `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
00eac46 with an empty build folder and home, started as the first run of
its session, which ended after 3 hours 48 minutes with exit status 0. Its
32 recorded figures are byte for byte those of run r23 (6ce525a,
`runs/r23_release.rst`), whose record has the detail.
Its sign-off runs gave what the release asks for:
`signoff run signoff/bootes_acs.toml` **SIGNOFF PASS** (28 checks), and
`signoff run signoff/bootes_acs_sat.toml` **SIGNOFF OPEN** with 28 checks
passing in func and shift at SS, TT and FF (frozen, equiv, rtl, gatesim,
DRC, LVS, slack, electrical, IR among them) and the goal `nets_rerouted`
(1,909 against 400, listed in `signoff/pending`) as its only open item, so
1.1 is not signed off PASS while that row is open. Every own check of 1.0
(15) and of 1.1 (13) passed, and the hand-off views of 1.1 passed their
check (0 failures in 40 comparisons, the largest 14.8 ps). The ECO added 207
cells (goal 210) and removed, moved or resized none. 1.1's worst hold is
+3.5 ps at FF, on a new path (`u_bridge.status_clip_count[5]_reg/SI`),
met but 1.1 ps under 1.0's +4.6 ps (see Open). The run was made because
the ECO's route stage changed after release run r21 (e176057): the held
scope, a fourth approach to `nets_rerouted` (run r22), was added and
cannot meet the goal with this edit, and the stage's timing read at global
route was taken out, which changed the stale scope's route (same route
set, other wires).

**Release 1.0 stays signed off: SIGNOFF PASS** in runs r18, r20, r21, r23 and r24
(each rebuilt it from its locked files, 28 checks, with every own check
passing in r18, r21, r23 and r24; in r20 its own check `fourstate_faults` failed on
a wall-clock limit, since raised) as in run r14, `make signoff`
from a clean checkout (commits 031a9b6 to 167f739, one build folder, see
`doc/release.rst` and `runs/r14_release.rst`), with every own check
passing and the hand-off views checked; judged again with the release
bars (`--release`), the same build gave SIGNOFF PASS with 29 checks.
Its RTL, constraints and flow stage scripts are locked, and `make signoff`
still rebuilds and signs it off. Sign-off is the installed `signoff`
command, which the project needs.

![routed bootes_acs with the saturation count ECO, run r23, metal 3 to 7](runs/r23_layout.png)

The picture is the routed GDS of 1.1 from run r23 (`flow/layout_image.py`).
The table gives run r23's figures for 1.1, from the design files and ECO
stages of commit 6ce525a on that run's final database of 1.0; `sign-off`
is `signoff run signoff/bootes_acs_sat.toml` and `own check` one of
`scripts/own_checks.sh sat`, both in that run. Run r24 (00eac46) gave the
same sign-off figures (`runs/signoff.csv`) and passed the same own checks,
whose figures were not compared with r23's.

| target (specification) | limit | r23, release 1.1 | from |
|---|---|---|---|
| setup, both modes, SS/TT/FF | met | +50.8 ps (func SS) | sign-off `slack` |
| hold, both modes, SS/TT/FF | met | +3.5 ps (FF, `u_bridge.status_ded_count[30]` to `status_clip_count[5]/SI`, a new path) | sign-off `slack` |
| slew, capacitance | Liberty and SDC limits | met in both modes at every corner | sign-off `electrical` |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass | sign-off `frozen` |
| ECO'd netlist against the patched synthesis and RTL | equal | pass | sign-off `equiv`, `rtl` |
| DRC, LVS, routing, gate-level simulation, bench, coverage, mutants | pass | pass; lines 796/796, branches 318/318, mutants 27/30 and 19/20 | sign-off |
| IR drop; power at TT | at most 3% | VDD 1.89%, VSS 1.64%; 45.57 mW (estimates: SRAM power) | sign-off `ir`, `power` |
| ECO size (goals) | 210 added, 0 removed, 0 moved, 0 resized, 400 nets | 207, 0, 0, 0; 1,909 nets rerouted (open, listed) | sign-off `frozen`, `goals` |
| scan shift, all eight chains | passes | chains 5, 6, 7 of 1,115, 1,121, 575 flops, 0 mismatches | own check `scan_shift` |
| clk_smp, clk_div2, clk_div4 insertion, SS | 350, 420, 420 ps | 329.9, 367.9, 327.5 ps | own check `clocks_func_ss` |
| m_axis_aclk at its pin, SS | at most 420 ps | 394.1 ps | as above |
| skew within each domain, SS | at most 80 ps | clk_smp 39.6, clk_div2 54.9, clk_div4 30.2, pclk 8.6 ps | as above |
| skew of scan_clk in shift, SS | at most 80 ps | 77.7 ps | own check `clocks_shift_ss` |
| crossing skew clk_smp to clk_div2, clk_div4, SS | at most 80 ps | 51.5, 20.2 ps | own check `clocks_func_ss` |
| SLVT share | at most 32% | 13.06% routed | own check `design_final` |
| utilization | band 47.5 to 65% | 51.07% final (1.0 final: 50.95%), reported, not judged | own check `design_final` reports it; the band is judged at placement only (1.0's `design_place` below, and `make check-floorplan` in CI) |
| hand-off views against flat timing | within 25 ps | 0 failures in 40 comparisons (30 of the models with flat timing, 10 of the integration constraints with sign-off's), the largest 14.8 ps (`m_axis_tready` setup at SS) | `make handoff` check |

Release 1.0's figures are below. Every one is from run r14, the design
files of commit 167f739 (the RTL of 2902db1); `sign-off` means the
`signoff run` of `make signoff`, `own check` one of `scripts/own_checks.sh`,
both on r14's final database.

| target (specification) | limit | measured | from |
|---|---|---|---|
| sustained rate, samples per clk_smp cycle | at least 8 | 8.0000 | sign-off `bench`, `goals` |
| port to accumulator latency | at most 7 cycles | 5 cycles | own check `latency` |
| line and branch coverage of all runs | at least 90% | 100% (783 of 783), 100% (314 of 314) | sign-off `coverage` |
| mutants caught, all and control | 85% of 30, 70% of 20 | 27 of 30, 18 of 20 | sign-off `mutants` |
| outline | 185.76 x 162.00 um, at most 30,100 um2 | 30,093 um2 | sign-off `goals` |
| utilization over the L | 48% start, band 47.5 to 65% | 47.56% placed | own check `design_place` |
| SLVT share | at most 32% | 13.09% routed | own check `design_final` |
| cells | about 50,000 planned; 100,000 in the locked limits (sign-off bar 150,000) | 71,463 without buffers and ties (sign-off `size`), 80,609 routed | sign-off, own check |
| clk_smp insertion delay, SS | at most 350 ps | 329.8 ps | own check `clocks_func_ss` |
| clk_div2, clk_div4 insertion delay, SS | at most 420 ps | 367.1, 326.5 ps | as above |
| m_axis_aclk at its pin, SS | at most 420 ps | 393.6 ps | as above |
| skew within each domain, SS | at most 80 ps | clk_smp 39.9, clk_div2 54.9, clk_div4 30.2, pclk 8.5 ps | as above |
| skew of scan_clk in shift | at most 80 ps | 77.2 ps at SS, 71.0 at FF | own check `clocks_shift_ss`, `_ff` |
| crossing skew clk_smp to clk_div2, clk_div4 | at most 80 ps | 51.7, 19.9 ps at SS; 48.0, 35.1 at FF | own check `clocks_*` |
| registers clocked in shift | every one | 0 unclocked | own check `clocks_shift_*` |
| setup, both modes, SS/TT/FF | met | +51.3 ps (func SS) | sign-off `slack` |
| hold, both modes, SS/TT/FF | met | +4.6 ps (FF, func and shift) | sign-off `slack` |
| clock-pin slew at TT | at most 60 ps | 38.9 ps | sign-off `clocks` |
| slew, capacitance | Liberty and SDC limits | met in both modes at every corner | sign-off `electrical` |
| DRC, LVS (sign-off decks) | clean | clean | sign-off `drc`, `lvs` |
| IR drop | at most 3% | VDD 1.89%, VSS 1.64% (estimate: SRAM power) | sign-off `ir` |
| power at TT, workload run | | 45.6 mW (estimate: SRAM power) | sign-off `power` |
| scan shift, all eight chains | passes | 7 x 1,105 and 1 x 565 flops, 0 mismatches | own check `scan_shift` |
| four-state power-up and resets | passes | passes | own check `fourstate` |
| hand-off views against flat timing | within 25 ps | 30 of 30 comparisons within, the largest 14.8 ps (`m_axis_tready` setup at SS) | `make handoff` check |

Paths through the SRAMs rest on their typical-only Liberty, so their slack,
and the IR drop and power that rest on the macros' fixed power, are
estimates. The specification, ports and registers, microarchitecture,
sizing, floorplan, integration notes, verification plan, design review and
release notes are in `doc/` (reStructuredText, start at `doc/index.rst`).

## Test command

```
bash .ci/run
```

It runs `make ci`, which needs the machine's tools: Yosys with read_slang,
OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 with numpy, GNU
patch, and the `signoff` command, which is the project's sign-off and which
the project needs installed. `make ci` runs

1. the model's unit tests and a check of the case files against the model,
2. `signoff run signoff/bootes_acs.toml --only lock,design,bench` for
   release 1.0,
3. for release 1.1, the patches of `eco/` applied to a copy of the project
   (`make sat-src`), the copy's model tests, and `signoff run
   signoff/bootes_acs_sat.toml --only lock,design,bench,coverage,mutants`,
   then the copy's own RTL checks (correction unit, four-state run,
   latency),
4. the flow through placement (`make ci-place`), which fails on an
   unconstrained endpoint, a constraint that matches nothing, an illegal
   macro or an unconnected supply pin,
5. `signoff run signoff/bootes_acs.toml --early` on the placed database,
6. `scripts/check_floorplan.tcl` (`make check-floorplan`), which holds the
   placed design and the flow's settings to the floorplan and scan targets,
   and its bad-input test (`make check-floorplan-faults`),
7. the own checks that need no layout beyond placement: the SLVT share and
   utilization (`make check-design`), the latency (`make check-latency`),
   the four-state run (`make fourstate`), the correction unit at valid
   counts of 2^31 and more (`make check-correct`) and the bad-input tests
   of these (`make fourstate-faults check-targets-faults
   check-correct-faults`).

These steps run side by side as jobs of one make. The model tests, the
benches and the simulations run beside synthesis and placement, and the
checks on the placed database run together once placement ends. Each
step's output is printed when the step ends, with its finishing time, and
a failed step lets the others finish. The job slots and the cores of the
sign-off runs are set in `flow/config.mk`, and every tool runs on a fixed
thread count. Latest figure: a clean clone of d9f140b, run alone after
run r23, passed in 828 s (run r23 record, section CI); on run r21's
machine, about 1.7 times slower, a clone of e176057 had taken 1,601 s,
over the 20-minute aim. Earlier, from a clean clone of 30583c7 with an empty home,
`bash .ci/run` passed in 1,043 s (17 minutes 23 seconds), under the aim of
20 minutes, while a 12-thread detailed routing ran beside it on the same
machine; on an idle machine a clone of e64623c (release 1.0) had passed in
844 s. The flow sets that time: synthesis (188 s), floorplan (38 s),
global placement (539 s, most of it in the single-threaded buffering of
the timing-driven pass), placement (154 s) and the checks on the placed
database, which end within about 2 minutes of each other. The 1.1 bench,
coverage and mutants end 240 s after the start, beside synthesis.

`make signoff` builds release 1.0's layout to GDS (`make gds`: synthesis,
floorplan, placement with scan stitching, clock trees, repair, hold repair
at the fast corner, global routing with repair and hold repair in func and
then in shift, detailed routing, the hold and slew ECO on the routed
database, fill, GDS), then the saturation count ECO of release 1.1 on that
final database (`make sat-gds`: the patched copy and its synthesis, the
changed registers' cones, the edit with the new cells placed among the
locked cells of 1.0, hold repair of the new paths in func and shift,
routing, fill, GDS; see *Saturation count ECO* in `doc/`). It then runs
`signoff run signoff/bootes_acs.toml` and `signoff run
signoff/bootes_acs_sat.toml`, each with both modes (`func`, `shift`) at the
slow, typical and fast corners, in the background (logs in
`build/signoff/bootes_acs.run.log` and `bootes_acs_sat.run.log`, whose last
lines make prints), and beside them `scripts/own_checks.sh` for 1.0 and
`scripts/own_checks.sh sat` for 1.1 (the ECO's database, and the patched
copy for the checks of RTL), each accepting a miss only while
`signoff/pending` lists it, and then the hand-off views of 1.1. Each runs to
its end, and any failure fails the target. `make signoff
SIGNOFF_ARGS=--record` renews both configurations' rows of
`runs/signoff.csv`, which the sign-off command writes. The design is flat,
so the sign-off timing is the flat timing. Every stage reruns only when the
content of its inputs changes. In run r14, the release run of 1.0,
synthesis to global routing took 53 minutes, detailed routing 40 minutes
at 12 threads (27.2 GB), the ECO of 1.0 47 minutes, fill and GDS 3
minutes; times of the 1.1 stages are in run r15.

`make handoff` writes the hand-off views into `build/bootes_acs/handoff/`
from the routed database (`make signoff` writes those of 1.1 into
`build/bootes_acs_sat/handoff/`): the GDS, a LEF abstract, a late and an early
Liberty model for SS, TT and FF, the netlist with and without supplies,
SPEF, the integration SDC for func and shift, and the crossing skew report, then holds the views to
the netlist, the die and flat timing (`scripts/check_views.tcl`). None of
them is committed. Other targets: `make synth`, `make place`, `make tree`,
`make cts`, `make grt`, `make route`, `make eco`, `make final`, `make gds`,
`make layout-image` (a picture of the routed GDS), the 1.1 stages `make
sat-src`, `sat-synth`, `sat-cones`, `sat-edit`, `sat-repair`, `sat-route`,
`sat-final`, `sat-gds`, `sat-layout-image`, `sat-bench`, `make check-clocks`,
`make scan-shift`, `make cases`, `make clean`.

## Closed and open

Closed:

- The held route of the ECO (run r22, `runs/r22_held_route.rst`,
  `doc/saturation_eco.rst`, Routing, Held route): a scratch session read
  from the DEF routes the changed nets among 1.0's wires held as special
  wiring, releases held nets by three rules (touching a new cell, named by
  the router, corner to corner under spacing), and splices the wires back;
  every step is compared shape by shape, and `make sat-held-faults`
  planted six faults, all caught. It showed the floor of 402 nets (see
  Open). The route stage's timing read at global route, which timed
  untouched nets on pin load alone, is gone; `make sat-timing` reads both
  modes on the final database's extraction, one corner a session (it
  equals sign-off's worst setup and hold in run r23).
- Release 1.1's release run r24 (`runs/r24_release.rst`): one
  uninterrupted `make signoff` from a clean checkout of 00eac46, made
  after the lock was copied again (comments of two locked stage scripts
  corrected, no command changed); exit status 0, 1.0 SIGNOFF PASS (28),
  1.1 SIGNOFF OPEN with only the listed `nets_rerouted` (1,909); the 32
  recorded figures equal r23's byte for byte and the stale route's passes
  too; every own check and the views check passed.
- CI: a clean clone of b4afa77 passed `bash .ci/run` in 786 s, with run
  r24 running beside it.
- Release 1.1's release run r23 (`runs/r23_release.rst`): one
  uninterrupted `make signoff` from a clean checkout of 6ce525a, made
  because the ECO's route stage changed after r21; 1.0 SIGNOFF PASS (28
  checks, every figure equal to r21's); 1.1 SIGNOFF OPEN with only the
  listed goal `nets_rerouted` open (1,909); 207 cells added, none removed,
  moved or resized; the stale scope's route clean in seven passes; every
  own check of 1.0 (15) and 1.1 (13) passed, and the hand-off views of 1.1
  passed their check. Its record has the stage times beside r18's and
  r21's (this machine 0.58 times r21's), the like-for-like table with
  r21's 1.1 beside it, the new paths' hold placed and routed, and a probe
  that ran r21's route stage script on r23's repaired database and gave
  r21's route, which shows that the timing read's removal changed the
  route.
- Release 1.1's release run r21 (`runs/r21_release.rst`): one
  uninterrupted `make signoff` from a clean checkout of e176057, exit 0;
  1.0 SIGNOFF PASS (28 checks); 1.1 SIGNOFF OPEN with only the listed goal
  `nets_rerouted` open; 207 cells added, none removed, moved or resized;
  the ECO's route on the stale scope clean in five passes; every own check
  of 1.0 (15) and 1.1 (13) passed, and the hand-off views of 1.1 passed
  their check; the new paths' hold after routing at +9.39 ps or more. Its
  record has the stage times beside r18's and r20's (this machine 1.93
  times slower than r18's), the like-for-like table of both final
  databases, the new paths' hold placed and routed, the cause of the route
  stage's -19.8 ps hold read, and power and setup margins by group, unit
  and clock. Every figure equals run r20's.
- Run r20 (`runs/r20_release.rst`, eba2e4f): the same verdicts and
  figures, but `make signoff` failed on the own check `fourstate_faults`
  of 1.0, whose planted copy met the four-state runs' 300 s wall-clock
  limit beside both sign-off runs; the limit is 1,200 s since a1aeee7,
  and r21 passed that check beside both sign-off runs.
- Release 1.1's release run r18 (`runs/r18_release.rst`): one
  uninterrupted `make signoff` from a clean checkout of b63b7e1; release
  1.0 rebuilt and SIGNOFF PASS (28 checks) with the changed 1.0 bench; 1.1
  every check but the listed goal, every own check of both, the hand-off
  views of 1.1 checked; `runs/signoff.csv` holds both configurations.
- The ECO is sized to the change: the expected size was written first
  (189 cells, 347 nets), the changed registers keep 1.0's next-state logic
  behind proved fronts, and run r18 added 192 cells and removed none.
- Tests: `CLIP_COUNT` at 96 and 95 saturated lags, `IRQ_STATUS` bit 4
  during and after a sample reset, the 1.0 apb run writing ones into
  unnamed bits.
- CI: a clean clone of d9f140b, run alone after run r23, passed `bash
  .ci/run` in 828 s; one of e176057 after run r21, on a slower machine,
  1,601 s, over the 20-minute aim (see Open); earlier clones
  of 453010e alone 2,063 s, of 4aadc6d beside other work 2,026 s, of
  75738b7 alone 1,561 s, and b63b7e1 on run r18's machine 791 s.
- Release 1.0 (`doc/release.rst`): SIGNOFF PASS with 28 checks passing in
  func and shift at SS, TT and FF, every own check passing, the hand-off
  views built and checked.
- Tests for the mutants that survived the draw of 1.0
  (`doc/verification.rst`, Mutant survivors): the status capture mutant is
  caught by polls of the level registers ahead of `SPECTRUM_COUNT` in five
  runs (draw 27 of 30 and 19 of 20); the correction's row-0 bit is caught
  by a new own check of the correction unit at valid counts of 2^31 and
  more (`make check-correct`, in CI with its bad-input test), which no
  bench run can reach.
- Release 1.1's specification, interface and RTL plan, reviewed before the
  RTL (DR-21 to DR-25 in `doc/design_review.rst`), its model (58 unit
  tests), RTL and bench as patches in `eco/`, with tests of saturation in
  step 2, step 4, both and neither, each reset alone in mid-readout with an
  access in the first cycle after it, and the W1C write meeting the set
  (`doc/verification.rst`, Saturation count). On the patched copy: bench
  passes, lines and branches 100%, mutants 27 of 30 and 19 of 20.
- The ECO stages (`make sat-gds`) and the 1.1 sign-off configuration; in
  run r15 the ECO'd netlist was proved equal to the patched synthesis
  (`equiv`) and to the patched RTL (`rtl`), and the frozen check passed.
- CI: the 1.0 bench, the 1.1 copy's model tests, bench, coverage and
  mutants and its own RTL checks; 1,043 s from a clean clone of 30583c7 and
  1,075 s from one of e481973, each with a router or a sign-off run beside
  it on the machine.
- Specification, interface, microarchitecture, floorplan, integration notes
  and design review table in `doc/`. The interface bounds what the ports
  show for a configuration write (within ten pclk cycles; `CFG_BUSY` until
  the sample side has it), the configuration sent again after either reset,
  the status lag (200 ns), table wait states (ten), a table access cut by a
  sample reset (five pclk cycles) and the corners of `ERR_INJECT`; the
  specification says which decision point sees `busy` cleared.
- The floorplan check holds placed utilization to the design check's band,
  47.5% to 65%, and its bad-input test plants 47.25%.

Open:

- No bench run measures the bounds at the ports in `doc/interface.rst`
  (configuration write and resend, status lag, table wait states, table
  access cut by a sample reset). The configuration, `ERR_INJECT` and table
  paths were read in the RTL (`acs_regs`, `acs_merge`); the snapshot path
  behind the 200 ns status lag was not traced.
  The model's ranges for a configuration write and an error injection
  request end about four pclk cycles after the transfer completes, inside
  the bound of ten, so the case sweep does not show that a result holds
  over the rest of that bound (`doc/verification.rst`).

- Release 1.1's goal `nets_rerouted`: 1,909 nets against 400 in runs r23 and r24
  (1,899 in runs r20 and r21, 1,890 in r18), listed in `signoff/pending`, so its sign-off is SIGNOFF
  OPEN, not PASS. The router stops with DRT-1231 on wires of 1.0 that it
  cut on their own pins away from the access point
  (`doc/saturation_eco.rst`, Routing). Approaches: the changed nets alone
  (run r15, stopped), every net with such a cut (runs r18, r20 and r21, clean),
  the narrow set of 314 nets (run r19.1, stopped on a pin of r18's set),
  the cuts near the changed nets, 448 nets (run r19.2, stopped by hand in
  its second pass, and over the goal in any case). The router looks for
  every access point of the pin's access class, which the database's
  interface does not give. A route of 1.0's final database with one net
  stripped and nothing else changed was not run. A fourth approach, the
  held scope (run r22, `runs/r22_held_route.rst`), routes the changed nets
  with every other wire held as special wiring, so that no pin of 1.0
  enters the router; it cannot meet the goal with this edit: 80 nets of
  1.0 have M2 wires over the M2 pins and obstructions of 28 new scan
  flops, which the edit placed in free sites, and must move, so at least
  322 + 80 = 402 nets are routed again before the router starts (sign-off's
  routing check of run r22.2 names each held one of them). The release
  keeps the stale scope. Run r22.3 (the touching nets released before
  routing) routed 402, then 432 nets clean, and 561 after the corner
  rule, when the machine was shut down.
- Hold of 1.1's new paths: the worst hold of 1.1 in run r23 is +3.5 ps at
  FF on a new path (`u_bridge.status_clip_count[5]_reg/SI`), met but 1.1
  ps under 1.0's +4.6 ps, which the repair's 15 ps margin was set to keep.
  The path was +18.69 ps with placement estimates and lost 15.20 ps to
  the route (+9.39 ps routed in r20 and r21, whose route differed); `make
  sat-hold-shift` asks for a 20 ps margin (18 in r21). The margin was not
  raised: that reruns the repair and the route, and the cells it would add
  against the goal of 210 (207 used) were not counted. The two scan paths
  of 1.0 that were +4.0 ps in r21 are +4.3 ps (`u_bridge.table_live_q/SI`)
  and +9.0 ps (`u_regs.prdata[23]/SI`) in r23; what sets them was not
  traced. `scan_clk` skew is 77.7 ps against 80.
- The stale scope's route depends on the route stage's session beyond its
  route set: with the timing read at global route taken out, the same
  route set of 1,818 rebuilt and 322 changed nets routed to other wires
  (run r23 record, Route probe). Which call of that read the router's
  result depends on was not traced.
- The final stage's own timing report (`final/reports/timing.rpt`, a
  locked script of 1.0) loads both corners in one session and gives
  figures that are not the layout's (setup +165.4 ps, hold down to -133.1
  ps on 1.1 of run r23, against sign-off's +50.8 and +3.5 ps); sign-off
  and `make sat-timing`, one corner a session, agree.
- CI time follows the machine: 828 s on run r23's (a clean clone of
  d9f140b, alone), 1,601 s on run r21's (e176057, alone), which is over
  the 20-minute aim; global placement is about half of it either way
  (420 and 910 s).
- In the cone stage, 168 registers of `acs_correct` (multiplier stages) are
  taken as unchanged on 2^18 random values because their proofs ran out of
  time; the sign-off equivalence check proves the whole netlist.
- Mutants 11 and 13 (bank 5's read enable, group 10's clock gate enable)
  change only activity, which the bench cannot see (the design check
  refuses a bound checker); mutant 107 (table start) is unreachable at the
  specified pclk; the row-0 bit survives the draw, which counts only the
  bench.
- `scan_clk` skew in shift is 77.2 ps at SS against 80 in 1.0; the margin
  is small.
- The block is larger than planned: 80,609 cells routed in 1.0 against
  about 50,000 planned.
- r10's RTL comparison counted 942 of 8,651 differing registers where r09's
  counted 913 of 8,694; the cause of the eight-register difference stays
  open.
