export DESIGN = bootes_acs

# synthesis
# LAGS empty keeps the RTL's own value
export LAGS =
export SLVT_MAP_PENALTY = 1.2

# floorplan
export CORE_UTILIZATION = 48
export CORE_ASPECT = 1.15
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

# clock tree: the region registers' clk_div2 leaves at most this much after the clk_smp leaves
export CLOCK_BALANCE_PS = 50

# hold margins of the repair after the tree and after global routing, in ps.
# 12 ps after global routing, to cover what extraction took in run r09
# (misses of up to 4.4 ps beyond a 5 ps margin), put in 2,005 hold buffers
# and left global routing congested (GRT-0116, run r11), so it stays at 5.
export CTS_HOLD_MARGIN = 5
export GRT_HOLD_MARGIN = 5

# routing
export ROUTE_ADJUSTMENT = 0.25
export ROUTE_THREADS = 12
# hold margin of the ECO on the routed database, in ps
export ECO_HOLD_MARGIN = 5
