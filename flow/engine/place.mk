# Placement settings

export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export PLACE_DENSITY = 0.60

# Setup repair after repair_design, legalized by the detailed placement that follows
export POST_RESIZE_TCL = $(ENGINE_FLOW)/place_repair.tcl
export TNS_END_PERCENT = 100

# Scan chains stitched by location once the cells have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Repair slew and load with a margin, since sign-off's extracted wires at the slow corner read up to 18%
# more slew on data pins than the flow's estimate (pass 3, 0.378 ns against 0.32 ns). At 15%, trial pass 7
# still read 0.3207 ns at the fast corner on six loads of one BUFx24 that drives 96 pins (u_sbuf/place1849),
# so the slew margin is 25%.
export SLEW_MARGIN = 25
export CAP_MARGIN = 15

# Spare cells placed and fixed ahead of the detailed placement, so that the legalizer works around them
export PRE_DETAIL_PLACE_TCL = $(FLOW_SCRIPTS)/spares.tcl
export SPARE_PLAN = $(ENGINE_FLOW)/spare_plan.tcl
