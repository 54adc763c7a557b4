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
`doc/saturation_eco.rst`). **Release 1.1's release run is r18**
(`runs/r18_release.rst`): one uninterrupted `make signoff
SIGNOFF_ARGS=--record` from a clean checkout of b63b7e1 with an empty
build folder and home, started in the first hour of its session, exit 0.
`signoff run signoff/bootes_acs_sat.toml` gave **SIGNOFF OPEN**: 28 checks
pass in func and shift at SS, TT and FF (frozen, equiv, rtl, gatesim,
DRC, LVS, slack, electrical, IR among them), and the one open item is the
goal `nets_rerouted` (1,890 against 400), listed in `signoff/pending`: the
router stops with DRT-1231 on wires of 1.0 cut on their own pins, so those
1,818 nets are routed again beside the 307 changed ones (cause in
`doc/saturation_eco.rst`, section Routing). Every own check of 1.1 passed
and the hand-off views of 1.1 passed their check. 1.1 is therefore not
SIGNOFF PASS while that row stands.

**After run r18** (run r19, `runs/r19_route_scopes.rst`, development
folder, commit 2814912 and later; not a release run): the ECO's route has
scopes (`doc/saturation_eco.rst`, Routing). The narrow scope, the changed
nets and the 7 nets whose cut pins no stored access point reaches, stopped
with DRT-1231 in its third pass on a pin that the wide set of r18 holds;
the local scope, which adds the cuts within one worker of the changed
nets' guides (448 nets), had 3,968 violations after its first pass and
was stopped by hand in its second, not seen to the end. Both strip more
than the 93 nets that the goal leaves beside the 307 changed ones, and the
release keeps r18's stale scope, which routed clean, so `nets_rerouted`
stays listed. The
hold repair's margin for the new paths is 15 ps, from the 10.4 ps shift of
r18's worst new path (16 hold buffers, 207 cells added of 210); the hold
repair now stops on a path end it cannot read. No release run has used
these changes yet: the next session starts one.

**Release 1.0 stays signed off: SIGNOFF PASS** in run r18 (the same
run rebuilt it from its locked files, 28 checks) as in run r14, `make signoff`
from a clean checkout (commits 031a9b6 to 167f739, one build folder, see
`doc/release.rst` and `runs/r14_release.rst`), with every own check
passing and the hand-off views checked; judged again with the release
bars (`--release`), the same build gave SIGNOFF PASS with 29 checks.
Its RTL, constraints and flow stage scripts are locked, and `make signoff`
still rebuilds and signs it off. Sign-off is the installed `signoff`
command, which the project needs.

![routed bootes_acs with the saturation count ECO, run r18, metal 3 to 7](runs/r18_layout.png)

The picture is the routed GDS of 1.1 from run r18 (`flow/layout_image.py`).
The table gives run r18's figures for 1.1, from the design files and ECO
stages of commit b63b7e1 on that run's final database of 1.0; `sign-off`
is `signoff run signoff/bootes_acs_sat.toml` and `own check` one of
`scripts/own_checks.sh sat`.

| target (specification) | limit | r18, release 1.1 | from |
|---|---|---|---|
| setup, both modes, SS/TT/FF | met | +50.9 ps (func SS) | sign-off `slack` |
| hold, both modes, SS/TT/FF | met | +1.6 ps (FF, new path `last_clip_count[2]` to `status_clip_count[2]`) | sign-off `slack` |
| slew, capacitance | Liberty and SDC limits | met in both modes at every corner | sign-off `electrical` |
| frozen ports, pins, pin order, outline, placement, clock tree | unchanged but the listed cells | pass | sign-off `frozen` |
| ECO'd netlist against the patched synthesis and RTL | equal | pass | sign-off `equiv`, `rtl` |
| DRC, LVS, routing, gate-level simulation, bench, coverage, mutants | pass | pass; lines 796/796, branches 318/318, mutants 27/30 and 19/20 | sign-off |
| IR drop; power at TT | at most 3% | VDD 1.89%, VSS 1.64%; 45.57 mW (estimates: SRAM power) | sign-off `ir`, `power` |
| ECO size (goals) | 210 added, 0 removed, 0 moved, 0 resized, 400 nets | 192, 0, 0, 0; 1,890 nets rerouted (open, listed) | sign-off `frozen`, `goals` |
| scan shift, all eight chains | passes | chains 5, 6, 7 of 1,115, 1,121, 575 flops, 0 mismatches | own check `scan_shift` |
| clk_smp, clk_div2, clk_div4 insertion, SS | 350, 420, 420 ps | 329.9, 367.9, 327.4 ps | own check `clocks_func_ss` |
| m_axis_aclk at its pin, SS | at most 420 ps | 394.0 ps | as above |
| skew within each domain, SS | at most 80 ps | clk_smp 39.7, clk_div2 54.9, clk_div4 30.1, pclk 12.5 ps | as above |
| skew of scan_clk in shift, SS | at most 80 ps | 77.7 ps | own check `clocks_shift_ss` |
| crossing skew clk_smp to clk_div2, clk_div4, SS | at most 80 ps | 52.3, 20.8 ps | own check `clocks_func_ss` |
| SLVT share | at most 32% | 13.07% routed | own check `design_final` |
| utilization over the L | band 47.5 to 65% | 51.06% | own check `design_place` |
| hand-off views against flat timing | within 25 ps | 0 failures, largest 12.4 ps | `make handoff` check |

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
thread count. From a clean clone of 30583c7 with an empty home,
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
- CI: a clean clone of b63b7e1 passed `bash .ci/run` in 791 s; a clean
  clone of 75738b7 passed in 1,561 s on this session's machine, alone,
  over the 20-minute aim (global placement 866 s, synthesis 262 s; the
  machine routes about 1.8 times slower than r18's). A first clone of
  2814912, run beside a detailed route, failed its four-state run on the
  300 s time-out (52 to 95 s in earlier records).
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
  and design review table in `doc/`.

Open:

- Release 1.1's goal `nets_rerouted`: 1,890 nets against 400 in run r18,
  listed in `signoff/pending`, so its sign-off is SIGNOFF OPEN, not PASS.
  The router stops with DRT-1231 on wires of 1.0 that it cut on their own
  pins away from the access point (`doc/saturation_eco.rst`, Routing).
  Approaches: the changed nets alone (run r15, stopped), every net with
  such a cut (run r18, clean, 1,890), the narrow set (run r19.1, stopped
  on a pin of r18's set), the cuts near the changed nets (run r19.2,
  stopped by hand in its second pass, and over the goal in any case). The router looks for every access point of the pin's
  access class, which the database's interface does not give. A route of
  1.0's final database with one net stripped and nothing else changed was
  not run.
- Hold at FF is +1.6 ps in 1.1 in run r18 (a new path into
  `status_clip_count[2]`), against +4.6 ps in 1.0. The margin of 15 ps
  meant to keep new paths at 4.6 ps or more has not been routed or signed
  off yet. `scan_clk` skew is 77.7 ps against 80.
- r18's before-and-after table set 1.0's placed utilization (47.56%)
  beside 1.1's after its edit (51.06%), and sign-off `size` (which counts
  the synthesis netlist in `files.synth`: 1.0's synthesis against the
  patched copy's, two syntheses) rose by 1,240. On like databases (run
  r19): 1.0's final database 50.95%, 80,609 cells, 71,907 without buffers
  and ties; 1.0's final with the edit's 191 cells 51.06%, 80,800 and
  72,065. The release run's record gives both final databases.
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
