# Clock tree settings

# The tree is estimated and routed on M5 and M6, and its buffers are LVT as the flops are
export PRE_CTS_TCL = $(ENGINE_FLOW)/pre_cts.tcl
export FLOW_SCRIPTS_DIR = $(FLOW_SCRIPTS)
export CLOCK_WIRE_LAYER = M5
export MIN_CLK_ROUTING_LAYER = M5

# Repair after the tree in the project's own hook, with the constraints read again
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(ENGINE_FLOW)/post_cts.tcl
export PROJECT_FLOW_SDC = $(PROJECT_ROOT)/constraints/pcse_engine_flow.sdc

# Hold margin for the difference between the engine alone and flat timing at the top
export HOLD_SLACK_MARGIN = 15

# Setup margin for the difference between the flow's estimates and sign-off's extraction: trial pass 8 met
# setup by 1.9 ps at global route and by 5.6 ps in the flow's own extraction of the routed engine, and
# sign-off read -0.12 ps on din_valid to u_sbuf/entry_data[113]
export SETUP_SLACK_MARGIN = 10
export SKIP_REPORT_METRICS = 1

# Keep-out of the SRAMs, for placing their clock gates beside them; the floorplan's own name for it is
# not passed to the tree step
export SRAM_KEEP_OUT = $(MACRO_ROWS_HALO_X)

# Clock gate of each SRAM, sized for the SRAM clock pin
export SRAM_CLOCK_GATE = ICGx4_ASAP7_75t_R

# Clock gate of the XOR array
export ARRAY_CLOCK_GATE = ICGx4_ASAP7_75t_SL

# Registers beyond 25 um of their leaf buffer get a buffer beside them (leaf_reach.tcl)
export LEAF_REACH = 25
export LEAF_REACH_BUFFER = BUFx4_ASAP7_75t_SL

# Port registers held within 20 ps of their mean after the tree, against the 45.5 ps of their budgets
export PORT_SKEW_TARGET = 20
export PORT_SKEW_BUFFER = BUFx12_ASAP7_75t_SL

# SLVT clock buffers, which shorten the engine's tree to fit the plan's 250 ps of the insertion delay, and
# none larger than x16: the engine's worst static drop sat at an x24 clock buffer in passes 2 to 6, and with
# x16 at most it fell from 0.43% to 0.26% while the tree's latency fell from 243 to 221 ps (pass 7)
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL
