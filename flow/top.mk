# Pachino-CSE top flow

# Top build folders
TOP_CONFIG = flow/top/config.mk
TOP_WORK = build/orfs_top
TOP_RESULTS = $(TOP_WORK)/results/asap7/pcse_top/base
TOP_REPORTS = $(TOP_WORK)/reports/asap7/pcse_top/base
TOP_STAMPS = $(TOP_WORK)/stamps
TOP_RTL = $(or $(VERILOG_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))

# Engine abstract; give other views on the command line to place against a trial abstract
ENGINE_LEF ?= build/views/pcse_engine.lef
ENGINE_SLOW_LIB ?= build/views/pcse_engine_slow.lib
ENGINE_FAST_LIB ?= build/views/pcse_engine_fast.lib
TOP_ENGINE_VIEWS = $(ENGINE_LEF) $(ENGINE_SLOW_LIB) $(ENGINE_FAST_LIB)
ENGINE_GDS ?= build/views/pcse_engine.gds

# Inputs read by each top stage, the floorplan's by the synthesized netlist's content
TOP_SYNTH_INPUTS = $(TOP_RTL) design.json flow/common.mk $(TOP_CONFIG) flow/top/synth.mk \
	constraints/pcse_top_flow.sdc $(TOP_ENGINE_VIEWS)
TOP_FLOORPLAN_INPUTS = $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.sdc flow/common.mk $(TOP_CONFIG) \
	$(TOP_ENGINE_VIEWS) flow/top/floorplan.mk flow/top/geometry.tcl \
	flow/top/die_size.tcl flow/top/pins.tcl flow/top/macros.tcl flow/top/clock_muxes.tcl flow/top/pdn.tcl \
	flow/scripts/scan_swap.tcl
TOP_GPL_INPUTS = $(TOP_STAMPS)/floorplan flow/top/place.mk flow/scripts/scan_stitch.tcl
TOP_PLACE_INPUTS = $(TOP_STAMPS)/gpl flow/top/place.mk flow/top/channel.tcl flow/top/place_repair.tcl \
	flow/top/geometry.tcl flow/top/channel_fence.tcl flow/top/detail_place.tcl flow/scripts/spares.tcl \
	flow/top/spare_plan.tcl
TOP_CTS_INPUTS = $(TOP_STAMPS)/place flow/top/cts.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
	flow/top/pre_cts.tcl flow/top/post_cts.tcl flow/top/open_fence.tcl flow/top/clock_balance.tcl flow/top/clock_trunk.tcl \
	flow/top/clock_gates.tcl \
	constraints/pcse_top_flow.sdc
TOP_GRT_INPUTS = $(TOP_STAMPS)/cts flow/top/route.mk flow/top/open_fence.tcl flow/top/route_slew.tcl \
	flow/top/post_global_route.tcl flow/top/route_repair.tcl flow/top/geometry.tcl
TOP_ROUTE_INPUTS = $(TOP_STAMPS)/grt flow/top/trunk_rule.tcl
TOP_ECO_INPUTS = $(TOP_STAMPS)/route flow/scripts/eco.tcl flow/top/eco.mk constraints/pcse_top_flow.sdc
TOP_FINAL_INPUTS = $(TOP_STAMPS)/eco flow/top/final_rc.tcl $(ENGINE_GDS)

top_orfs = $(call orfs,$(TOP_CONFIG),$(TOP_WORK),ENGINE_LEF=$(abspath $(ENGINE_LEF)) \
	ENGINE_SLOW_LIB=$(abspath $(ENGINE_SLOW_LIB)) ENGINE_FAST_LIB=$(abspath $(ENGINE_FAST_LIB)) $(1),$(2))

.PHONY: top-synth top-floorplan top-gpl top-place top-cts top-grt top-route top-eco top-final top-bumps top-report top-check top-early top-image \
	top-final-image \
	top-trial-abstract

top-synth:
	@$(call stage,top-synth,$(TOP_STAMPS)/synth,$(TOP_RESULTS)/1_synth.odb,$(TOP_SYNTH_INPUTS),\
		$(call top_orfs,clean_synth synth,$(ORFS_SYNTH_DONT_USE)))
	@cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_RESULTS)/1_synth.v

top-floorplan: top-synth
	@$(call stage,top-floorplan,$(TOP_STAMPS)/floorplan,$(TOP_RESULTS)/2_floorplan.odb,$(TOP_FLOORPLAN_INPUTS),\
		$(call top_orfs,do-floorplan))
	@$(MAKE) --no-print-directory top-bumps

top-gpl: top-floorplan
	@$(call stage,top-gpl,$(TOP_STAMPS)/gpl,$(TOP_RESULTS)/3_3_place_gp.odb,$(TOP_GPL_INPUTS),\
		$(call top_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))

top-place: top-gpl
	@$(call stage,top-place,$(TOP_STAMPS)/place,$(TOP_RESULTS)/3_place.odb,$(TOP_PLACE_INPUTS),\
		$(call top_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

top-cts: top-place
	@$(call stage,top-cts,$(TOP_STAMPS)/cts,$(TOP_RESULTS)/4_cts.odb,$(TOP_CTS_INPUTS),\
		$(call top_orfs,do-cts))

top-grt: top-cts
	@$(call stage,top-grt,$(TOP_STAMPS)/grt,$(TOP_RESULTS)/5_1_grt.odb,$(TOP_GRT_INPUTS),\
		$(call top_orfs,do-5_1_grt))

top-route: top-grt
	@$(call stage,top-route,$(TOP_STAMPS)/route,$(TOP_RESULTS)/5_route.odb,$(TOP_ROUTE_INPUTS),\
		$(call top_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc \
		PRE_DETAIL_ROUTE_TCL=$(abspath flow/top/trunk_rule.tcl)))

# The flow's own drop analysis is left out of the final report, since sign-off analyses the drop with the
# bumps as sources. The engine's GDS is merged into the top's.
# Slew and hold ECO on the routed and filled database, which passes it through unchanged when nothing misses.
# Both commands run inside the stage, so that the ECO runs only when its inputs change.
top-eco: top-route
	@$(call stage,top-eco,$(TOP_STAMPS)/eco,$(TOP_RESULTS)/6_1_fill.odb,$(TOP_ECO_INPUTS),\
		$(MAKE) --no-print-directory top-eco-run)

.PHONY: top-eco-run
top-eco-run:
	$(call top_orfs,do-6_1_fill do-6_1_fill.sdc)
	$(call top_orfs,run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_eco $(TOP_ECO_VARS))

top-final: top-eco
	@$(call stage,top-final,$(TOP_STAMPS)/final,$(TOP_RESULTS)/6_final.gds,$(TOP_FINAL_INPUTS),\
		$(call top_orfs,do-6_final.sdc do-6_report elapsed do-gds PWR_NETS_VOLTAGES= GND_NETS_VOLTAGES= \
		ADDITIONAL_GDS=$(abspath $(ENGINE_GDS))))

# Bump sites and their IR sources on the M9 straps, for the sign-off configuration
TOP_BUMPS = $(TOP_WORK)/pcse_top_bumps.toml
top-bumps:
	@$(call stage,top-bumps,$(TOP_STAMPS)/bumps,$(TOP_BUMPS),$(TOP_STAMPS)/floorplan flow/top/bumps.tcl,\
		env BUMPS_ODB=$(abspath $(TOP_RESULTS)/2_floorplan.odb) BUMPS_FILE=$(abspath $(TOP_BUMPS)) \
		$(call top_orfs,run RUN_SCRIPT=$(abspath flow/top/bumps.tcl) RUN_LOG_NAME_STEM=2_bumps))

# Functional timing, spine utilization and channel of the placed top at the slow corner
top-report: top-place
	$(call top_orfs,run RUN_SCRIPT=$(abspath flow/top/report_place.tcl) RUN_LOG_NAME_STEM=3_report_func)

# Floorplan targets held against the placed top
TOP_CHECK_ODB ?= $(TOP_RESULTS)/3_place.odb
top-check:
	CHECK_ODB=$(abspath $(TOP_CHECK_ODB)) $(call top_orfs,run RUN_SCRIPT=$(abspath flow/top/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan)

# Layout targets of the final top
TOP_TARGETS_ODB ?= $(TOP_RESULTS)/6_final.odb
.PHONY: top-targets
top-targets:
	CHECK_ODB=$(abspath $(TOP_TARGETS_ODB)) openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/top/check_targets.tcl

# Worst slew of the final top at each corner, on the sign-off parasitics, one corner a session
TOP_SLEW_ODB ?= $(TOP_RESULTS)/6_final.odb
TOP_SLEW_PARASITICS ?= build/signoff/pcse_top/parasitics
ENGINE_TYPICAL_LIB ?= build/views/pcse_engine_typical.lib
top_slew = SLEW_CORNER=$(1) SLEW_SPEF=$(abspath $(TOP_SLEW_PARASITICS))/$(2).spef SLEW_ENGINE_LIB=$(abspath $(3)) \
	SLEW_ODB=$(abspath $(TOP_SLEW_ODB)) SLEW_SDC=constraints/pcse_top_func.sdc FLOW_HOME=$(FLOW_HOME) \
	openroad -exit -no_init -no_splash -threads 1 flow/top/slew_report.tcl
.PHONY: top-slew
top-slew:
	@status=0; \
	$(call top_slew,slow,SS,$(ENGINE_SLOW_LIB)) || status=1; \
	$(call top_slew,typical,TT,$(ENGINE_TYPICAL_LIB)) || status=1; \
	$(call top_slew,fast,FF,$(ENGINE_FAST_LIB)) || status=1; \
	exit $$status

# Constraints of the synthesized top
top-early: top-synth
	signoff run signoff/pcse_top.toml --early $(TOP_RESULTS)/1_synth.v

# Picture of the placed top, drawn by the OpenROAD viewer without a display
top-image: top-place
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=$(abspath runs/img/pcse_top_place.png) \
	$(call top_orfs,run OR_ARGS=-gui RUN_SCRIPT=$(abspath flow/top/image.tcl) RUN_LOG_NAME_STEM=3_image)

# Picture of the placed top with its spare cells
.PHONY: top-spare-image
top-spare-image: top-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(TOP_RESULTS)/3_place.odb IMAGE_FILE=runs/img/pcse_top_spares.png \
		openroad -gui -exit -no_splash -threads $(NUM_CORES) flow/scripts/spare_image.tcl

# Picture of the routed top, with the upper layers only
top-final-image: top-final
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=runs/img/pcse_top_final.png IMAGE_ODB=$(TOP_RESULTS)/6_final.odb \
		IMAGE_LAYERS="M6 M7" openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/routed_image.tcl

# Trial engine abstract from the placed engine, for placing the top before the engine's own views
# exist: make top-place ENGINE_LEF=$(TRIAL_ABSTRACT)/pcse_engine.lef and the same for the two libs
TRIAL_ABSTRACT = $(TOP_WORK)/abstract
top-trial-abstract:
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 TRIAL_ABSTRACT_DIR=$(abspath $(TRIAL_ABSTRACT)) \
	ENGINE_ODB=$(abspath $(ENGINE_RESULTS)/3_place.odb) ENGINE_SDC=$(abspath $(ENGINE_RESULTS)/3_place.sdc) \
	openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/top/trial_abstract.tcl
