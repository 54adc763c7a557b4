export DESIGN = bootes_acs

# synthesis
# LAGS empty keeps the RTL's own value
export LAGS =
export SLVT_MAP_PENALTY = 1.2

# floorplan: the outline fixed at RTL freeze, the bounding box that the
# trial netlist gave at the starting utilization; the checks hold the
# measured utilization to the starting figure
export DIE_SIZE = 185.76 162.00
export CORE_UTILIZATION = 48
export NOTCH_SHARE = 0.40 0.35
export CORE_MARGIN = 2.16
export MACRO_HALO = 2.16 2.16
export BANK_SPAN = 90
export GUIDE_DENSITY = 0.70
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
export SDC = constraints/flow.sdc
export PLACE_DENSITY = 0.62
export PLACE_ROUTABILITY = 0

# clock tree: the region registers' clk_div2 leaves within this much of the
# clk_smp mean, the clock plan's figure. At 20 ps a third delay buffer took
# the clk_smp leaves to 376 ps at SS (run r12).
export CLOCK_BALANCE_PS = 40

# clock tree: the spread of the sample leaves at SS, which is the scan_clk
# skew in shift (limit 80 ps); early clk_smp leaf nets get a buffer ahead of
# their leaf buffer until their registers land within this of the latest
# sample leaf (85.8 ps before that step, run r13)
export CLOCK_SPREAD_PS = 68

# hold margins of the repair after the tree and after global routing, in ps.
# 12 ps after global routing, to cover what extraction took in run r09
# (misses of up to 4.4 ps beyond a 5 ps margin), put in 2,005 hold buffers
# and left global routing congested (GRT-0116, run r11), so it stays at 5.
export CTS_HOLD_MARGIN = 5
export GRT_HOLD_MARGIN = 5

# routing
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_THREADS = 12
# ECO on the routed database: hold margin in ps, slew and capacitance margin
# in percent, and its own routing threads. The ECO rebuilds every wire,
# which can move a path's slack by a few ps, so the margin is above the
# 5 ps of the earlier repairs.
export ECO_HOLD_MARGIN = 8
export ECO_SLEW_MARGIN = 10
export ECO_ROUTE_THREADS = 12

# continuous integration: make's job slots, and the cores of the sign-off
# runs on the bench and on the placed database (six timing views)
export CI_JOBS = 8
export CI_BENCH_CORES = 6
export CI_EARLY_CORES = 6

# release 1.1 ECO: proofs side by side, and the hold margin of the repair
# of the new paths, which are timed with placement estimates before routing.
# In release run r18 the margin was 10 ps, and the new path into
# u_bridge.status_clip_count[2]_reg/D, at 12.0 ps on placement estimates
# (run r19 read the same repaired database), ended at +1.6 ps in sign-off
# at FF: a shift of 10.4 ps. With the floor below, 4.6 + 10.4 = 15 ps; at
# 15 the repair adds 16 buffers (run r19, 207 cells added of the goal's
# 210). make sat-hold-shift measures every new path's shift once routed.
export ECO_JOBS = 6
export SAT_HOLD_MARGIN = 15
# the worst routed hold of release 1.0 at FF (sign-off slack, runs r14 and
# r18), which no new path of the ECO may end below: make sat-hold-shift
# compares it with the new paths' shift from placement to routing
export SAT_HOLD_FLOOR = 4.6
# ECO routing: the changed nets are routed among the wires of 1.0. In run
# r15 that route stopped twice with DRT-1231 on the scan input of a merge
# register that no change touched. Run r16 found the cause: the router had
# left wires of 1.0 cut on their own pins away from the pin's access point,
# and a repair pass stops on such a pin when its worker holds the cut but
# no access point of the pin. The scope says which of those nets lose
# their wires as well (flow/eco_route.tcl): narrow, the nets of the pins
# that no access point stored for their master reaches from some worker
# over the cut; local, those and the nets of every such cut within one
# worker of the changed nets' guides; stale, every net with such a cut
# (release run r18: 1,818 nets, routed clean); all, every net. A failed
# route is followed by the fallback scopes in order, each in a new session.
# The narrow scope stopped with DRT-1231 in run r19.1 on a pin of the stale
# set, and the local one was not seen to the end (run r19.2), so the
# release is routed with the scope that has routed clean. Scope held
# (flow/eco_route_held_stage.tcl) holds every other wire as special
# wiring; it routes 402 nets at the least with this edit (run r22), over
# the goal, so it is not the release's.
export SAT_ROUTE_SCOPE = stale
export SAT_ROUTE_FALLBACK = all
# Scratch sessions of the held scope (flow/eco_route_held_stage.tcl): the
# first routes the changed nets alone among held wiring, each further one
# also the held nets that the one before named at a pin without access or
# in a violation left. Each but the last ends its detailed route after
# SAT_HELD_END_ITER iterations, since a short with a held wire stays to the
# router's last iteration.
export SAT_HELD_ATTEMPTS = 6
export SAT_HELD_END_ITER = 10
# Corner-to-corner spacing that the router does not check against held
# wires: the technology LEF's LEF58_CORNERSPACING of M2 and M3 (20 nm),
# M2.S.6 and M3.S.6 in the sign-off deck (run r22.2).
export SAT_HELD_CORNERS = M2 20 M3 20
