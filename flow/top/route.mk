# Routing settings

# The first full pass routes past the global router's overflow, so that the detailed router, sign-off and
# the records show where the top's spine and channel run short of tracks. The global route's own
# congestion report lists the overflowing cells; a clean global route is the next step.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# The fence is lifted for the repair's legalization in the global route step
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/open_fence.tcl

# Slew and load repair on the final global route (route_repair.tcl), then repeaters along it (route_slew.tcl)
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/post_global_route.tcl

# The step's last legalization comes after its repair_design and moves cells with no margin held, so the
# repair runs again with the same margins after the step's last incremental route, up to this many times
export ROUTE_REPAIR_ROUNDS = 3

# Repeaters along the global route for the slew misses that the stock repair leaves (route_slew.tcl): each
# load pin within 10% of its limit gets a BUFx16f every 100 um of its net's route, on free sites of the
# route. On top pass 9's global route this put three repeaters up the spine's west edge and took the two
# scan input pins over the limit from 546 and 342 ps to 82 and 88 ps, with 1.6 um of legalization.
export ROUTE_SLEW_MARGIN = 10
export ROUTE_SLEW_SPACING = 100
export ROUTE_SLEW_BUFFER = BUFx16f_ASAP7_75t_R
export ROUTE_SLEW_ROUNDS = 3
