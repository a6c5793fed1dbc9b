# Pachino-CSE build

include flow/common.mk
include flow/engine/eco.mk
include flow/top/eco.mk

# Engine build folders
ENGINE_CONFIG = flow/engine/config.mk
ENGINE_WORK = build/orfs
ENGINE_RESULTS = $(ENGINE_WORK)/results/asap7/pcse_engine/base
ENGINE_STAMPS = $(ENGINE_WORK)/stamps
ENGINE_RTL = $(or $(VERILOG_FILES),$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/pcse_engine.json"))["files"]))'))

# Inputs read by each engine stage
# The floorplan follows the synthesized netlist's content rather than the synthesis stamp, so that a change
# in simulation-only RTL, which leaves the netlist as it was, reruns synthesis alone.
ENGINE_SYNTH_INPUTS = $(ENGINE_RTL) designs/pcse_engine.json flow/common.mk $(ENGINE_CONFIG) \
	flow/engine/synth.mk constraints/pcse_engine_flow.sdc
ENGINE_FLOORPLAN_INPUTS = $(ENGINE_RESULTS)/1_2_yosys.v $(ENGINE_RESULTS)/1_synth.sdc flow/common.mk $(ENGINE_CONFIG) \
	flow/engine/floorplan.mk flow/engine/core_size.tcl \
	flow/engine/pins.tcl flow/engine/macros.tcl flow/engine/pdn.tcl flow/scripts/scan_swap.tcl
ENGINE_GPL_INPUTS = $(ENGINE_STAMPS)/floorplan flow/engine/place.mk flow/scripts/scan_stitch.tcl
ENGINE_PLACE_INPUTS = $(ENGINE_STAMPS)/gpl flow/engine/place.mk flow/engine/place_repair.tcl \
	flow/scripts/spares.tcl flow/engine/spare_plan.tcl
ENGINE_CTS_INPUTS = $(ENGINE_STAMPS)/place flow/engine/cts.mk flow/scripts/pre_cts.tcl flow/scripts/post_cts.tcl \
	flow/engine/pre_cts.tcl flow/engine/sram_clock.tcl flow/engine/post_cts.tcl flow/engine/leaf_reach.tcl \
	flow/engine/port_skew.tcl \
	constraints/pcse_engine_flow.sdc
ENGINE_GRT_INPUTS = $(ENGINE_STAMPS)/cts flow/engine/route.mk
ENGINE_ROUTE_INPUTS = $(ENGINE_STAMPS)/grt
ENGINE_ECO_INPUTS = $(ENGINE_STAMPS)/route flow/scripts/eco.tcl flow/engine/eco.mk constraints/pcse_engine_flow.sdc
ENGINE_FINAL_INPUTS = $(ENGINE_STAMPS)/eco
ENGINE_VIEWS_INPUTS = $(ENGINE_STAMPS)/final flow/scripts/write_views.tcl constraints/pcse_engine_flow.sdc

engine_orfs = $(call orfs,$(ENGINE_CONFIG),$(ENGINE_WORK),$(1),$(2))

.PHONY: engine-synth engine-floorplan engine-gpl engine-place engine-cts engine-grt engine-route engine-eco engine-final \
	engine-views engine-report engine-check engine-early engine-image

engine-synth:
	@$(call stage,engine-synth,$(ENGINE_STAMPS)/synth,$(ENGINE_RESULTS)/1_synth.odb,$(ENGINE_SYNTH_INPUTS),\
		$(call engine_orfs,clean_synth synth,$(ORFS_SYNTH_DONT_USE)))

engine-floorplan: engine-synth
	@$(call stage,engine-floorplan,$(ENGINE_STAMPS)/floorplan,$(ENGINE_RESULTS)/2_floorplan.odb,$(ENGINE_FLOORPLAN_INPUTS),\
		$(call engine_orfs,do-floorplan))

engine-gpl: engine-floorplan
	@$(call stage,engine-gpl,$(ENGINE_STAMPS)/gpl,$(ENGINE_RESULTS)/3_3_place_gp.odb,$(ENGINE_GPL_INPUTS),\
		$(call engine_orfs,do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))

engine-place: engine-gpl
	@$(call stage,engine-place,$(ENGINE_STAMPS)/place,$(ENGINE_RESULTS)/3_place.odb,$(ENGINE_PLACE_INPUTS),\
		$(call engine_orfs,do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc))

engine-cts: engine-place
	@$(call stage,engine-cts,$(ENGINE_STAMPS)/cts,$(ENGINE_RESULTS)/4_cts.odb,$(ENGINE_CTS_INPUTS),\
		$(call engine_orfs,do-cts))

engine-grt: engine-cts
	@$(call stage,engine-grt,$(ENGINE_STAMPS)/grt,$(ENGINE_RESULTS)/5_1_grt.odb,$(ENGINE_GRT_INPUTS),\
		$(call engine_orfs,do-5_1_grt))

engine-route: engine-grt
	@$(call stage,engine-route,$(ENGINE_STAMPS)/route,$(ENGINE_RESULTS)/5_route.odb,$(ENGINE_ROUTE_INPUTS),\
		$(call engine_orfs,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc))

# Slew and hold ECO on the routed and filled database, which passes it through unchanged when nothing misses.
# Both commands run inside the stage, so that the ECO runs only when its inputs change.
engine-eco: engine-route
	@$(call stage,engine-eco,$(ENGINE_STAMPS)/eco,$(ENGINE_RESULTS)/6_1_fill.odb,$(ENGINE_ECO_INPUTS),\
		$(MAKE) --no-print-directory engine-eco-run)

.PHONY: engine-eco-run
engine-eco-run:
	$(call engine_orfs,do-6_1_fill do-6_1_fill.sdc)
	$(call engine_orfs,run RUN_SCRIPT=$(abspath flow/scripts/eco.tcl) RUN_LOG_NAME_STEM=6_eco $(ENGINE_ECO_VARS))

engine-final: engine-eco
	@$(call stage,engine-final,$(ENGINE_STAMPS)/final,$(ENGINE_RESULTS)/6_final.gds,$(ENGINE_FINAL_INPUTS),\
		$(call engine_orfs,do-6_final.sdc do-6_report elapsed do-gds))

# Hand-off views of the engine: abstract, Liberty for each corner in a session of its own, GDS
VIEWS = build/views
engine-views: engine-final
	@$(call stage,engine-views,$(ENGINE_STAMPS)/views,$(VIEWS)/pcse_engine_fast.lib,$(ENGINE_VIEWS_INPUTS),\
		$(MAKE) --no-print-directory engine-views-write)

.PHONY: engine-views-write
engine-views-write:
	mkdir -p $(VIEWS)
	$(foreach corner,slow typical fast,$(call engine_orfs,run RUN_SCRIPT=$(abspath flow/scripts/write_views.tcl) \
		RUN_LOG_NAME_STEM=7_views_$(corner) VIEW_CORNER=$(corner) VIEWS_DIR=$(abspath $(VIEWS)) \
		PROJECT_FLOW_SDC=$(abspath constraints/pcse_engine_flow.sdc)) &&) true
	cp $(ENGINE_RESULTS)/6_final.gds $(VIEWS)/pcse_engine.gds

# Functional timing of the placed engine at the slow corner
engine-report: engine-place
	$(call engine_orfs,run RUN_SCRIPT=$(abspath flow/engine/report_place.tcl) RUN_LOG_NAME_STEM=3_report_func)

# Floorplan targets held against the placed engine
ENGINE_CHECK_ODB ?= $(ENGINE_RESULTS)/3_place.odb
engine-check:
	CHECK_ODB=$(abspath $(ENGINE_CHECK_ODB)) $(call engine_orfs,run RUN_SCRIPT=$(abspath flow/check_floorplan.tcl) RUN_LOG_NAME_STEM=check_floorplan)

# Layout targets of the final engine
ENGINE_TARGETS_ODB ?= $(ENGINE_RESULTS)/6_final.odb
.PHONY: engine-targets
engine-targets:
	CHECK_ODB=$(abspath $(ENGINE_TARGETS_ODB)) openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/check_targets.tcl

# Constraints and taps of the placed engine
engine-early: engine-place
	signoff run signoff/pcse_engine.toml --early $(ENGINE_RESULTS)/3_place.odb

# Picture of the routed engine
.PHONY: engine-final-image
engine-final-image: engine-final
	QT_QPA_PLATFORM=offscreen IMAGE_FILE=runs/img/pcse_engine_final.png IMAGE_ODB=$(ENGINE_RESULTS)/6_final.odb \
		IMAGE_LAYERS="M4 M5 M6" openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/routed_image.tcl

# Picture of the placed engine
engine-image: engine-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ENGINE_RESULTS)/3_place.odb IMAGE_FILE=runs/img/pcse_engine_place.png \
		openroad -exit -no_init -no_splash -threads $(NUM_CORES) flow/scripts/layout_image.tcl

# Picture of the placed engine with its spare cells
.PHONY: engine-spare-image
engine-spare-image: engine-place
	QT_QPA_PLATFORM=offscreen IMAGE_ODB=$(ENGINE_RESULTS)/3_place.odb IMAGE_FILE=runs/img/pcse_engine_spares.png \
		openroad -gui -exit -no_splash -threads $(NUM_CORES) flow/scripts/spare_image.tcl

include flow/top.mk
include flow/handoff.mk

# Scan shift simulation of the final netlists: the engine alone, then the whole block
.PHONY: scan-sim
scan-sim:
	tests/scan_shift/run.sh -w build/scan_sim/engine $(ENGINE_RESULTS)/6_final.v
	tests/scan_shift/run.sh -w build/scan_sim/top $(TOP_RESULTS)/6_final.v $(ENGINE_RESULTS)/6_final.v

# Flat timing and clock tree of the block, from the sign-off netlists and parasitics of both levels
.PHONY: flat-timing clock-tree
flat-timing:
	tests/flat_timing/run.sh timing

clock-tree:
	tests/flat_timing/run.sh clock

# Worst slew on the top's own scan chains, from the top's final layout and sign-off parasitics
.PHONY: scan-slew
scan-slew:
	FLOW_HOME=$(FLOW_HOME) ENGINE_SLOW_LIB=build/views/pcse_engine_slow.lib TOP_ODB=$(TOP_RESULTS)/6_final.odb \
	  TOP_SPEF=build/signoff/pcse_top/parasitics/SS.spef \
	  openroad -exit -no_init -no_splash -threads 2 flow/scripts/scan_net_slew.tcl

# Shift-mode static IR map of both levels
.PHONY: shift-ir
shift-ir:
	tests/shift_ir/run.sh all

# Functional and shift IR maps of both levels with their table
.PHONY: ir-maps
ir-maps:
	mkdir -p $(or $(IR_IMAGES),runs/img)
	$(PYTHON) tests/ir_map/maps.py \
	  --engine-signoff $(or $(IR_ENGINE_SIGNOFF),build/signoff/pcse_engine) --engine-run "$(ENGINE_RUN)" \
	  --top-signoff $(or $(IR_TOP_SIGNOFF),build/signoff/pcse_top) --top-run "$(TOP_RUN)" \
	  --top-engine-run "$(or $(TOP_ENGINE_RUN),$(ENGINE_RUN))" \
	  --shift $(or $(IR_SHIFT),build/shift_ir) \
	  --shift-engine-run "$(or $(SHIFT_ENGINE_RUN),$(ENGINE_RUN))" --shift-top-run "$(or $(SHIFT_TOP_RUN),$(TOP_RUN))" \
	  --images $(or $(IR_IMAGES),runs/img) --table $(or $(IR_TABLE),runs/ir_maps.rst)

# Both levels, with chain balance and SLVT share over four engines and the top
.PHONY: targets
targets:
	tests/targets/check_block.sh $(ENGINE_TARGETS_ODB) $(TOP_TARGETS_ODB)

# Checks of every landing
.PHONY: ci test four-state
ci:
	tests/ci.sh

# Both levels from a clean checkout to GDS, sign-off, and the project's own checks
.PHONY: signoff
signoff:
	tests/signoff.sh

# Formal checks of the sequence aliasing guards
.PHONY: formal
formal:
	tests/formal/run.sh

# Four-state reset simulation of the top's RTL in Icarus
four-state:
	tests/run_four_state.sh

# Bench runs outside sign-off, at the chosen P and at P = 6 to 10
test:
	tests/run_bench.sh
	tests/run_positions.sh

