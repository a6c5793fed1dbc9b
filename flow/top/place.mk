# Placement settings

export GPL_TIMING_DRIVEN = 1

# The placer's congestion estimate counts the area over the engines, where only M7 is free, and read
# 37% of its tiles overflowed while the global router found no overflow on any layer. Its cell
# inflation answers congestion that isn't there, so only the timing drives the placement.
export GPL_ROUTABILITY_DRIVEN = 0

# With the core a row inside the die at the south and north edges, the placement at a density of 0.60
# diverged at an overflow of 0.19 and was reverted to that point, which left the spine's logic lane packed
# and the global route overflowing north of the channel. At 0.55 it converges.
export PLACE_DENSITY = 0.55

# Logic cleared from the channel and the channel opened to repeaters, then setup repair after
# repair_design, legalized by the detailed placement that follows
export PRE_RESIZE_TCL = $(TOP_FLOW)/channel.tcl
export POST_RESIZE_TCL = $(TOP_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# Slew and load margins for every repair. With none, 244 pins ended over the slow corner's 0.32 ns; with
# 15%, as in the engine then, 119 pins still did (pass 7), at up to 0.428 ns on the routed wires, where
# global routing's estimate had them within 0.272 ns. Besides the pin buffers below, the margin is 30%.
export SLEW_MARGIN = 30
export CAP_MARGIN = 20

# Long wires take repeaters at placement (place_repair.tcl): no wire between buffers longer than 100 um
export TOP_MAX_WIRE_LENGTH = 100

# Setup margin for every timing repair. In release 1.0 the global route's repair left the data-in port
# registers at +1.1 ps, and the routed extraction read -50.8 ps on them and -52.8 ps at sign-off on a
# data-out port that the estimate had met, so repairs aim 60 ps above the estimate.
export SETUP_SLACK_MARGIN = 60

# The repairs keep the repeaters: removing a buffer on a long wire gains on the estimate and loses on the
# routed extraction
export SKIP_BUFFER_REMOVAL = 1

# Input pin buffers that drive long wires are sized up after repair_design (place_repair.tcl)
export PORT_BUFFER_SPAN = 30
export PORT_INPUT_BUFFER = BUFx12f_ASAP7_75t_SL

# Scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Channel kept to repeaters at every legalization that the project's scripts run, and spare cells
# placed and fixed outside it ahead of the detailed placement
export PRE_DETAIL_PLACE_TCL = $(TOP_FLOW)/detail_place.tcl
export CHANNEL_FENCE_TCL = $(TOP_FLOW)/channel_fence.tcl
export SPARE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PLAN = $(TOP_FLOW)/spare_plan.tcl

# Room for the legalizer to take the cells moved out of the fenced region down the spine
export DETAIL_PLACEMENT_ARGS = -max_displacement {1000 200}

# The placement improver moved fence members out of their region (DPL-0008), so it is left out
export ENABLE_DPO = 0
