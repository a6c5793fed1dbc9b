# Hand-off views of both levels

# Final results of both levels, read and never rebuilt here
# Point them at copies to hand off a finished pass while the next one builds. A FINAL folder holds
# 6_final.odb and 6_final.gds, a PARASITICS folder the sign-off run's SS.spef and FF.spef.
ENGINE_FINAL ?= $(ENGINE_RESULTS)
TOP_FINAL ?= $(TOP_RESULTS)
ENGINE_PARASITICS ?= build/signoff/pcse_engine/parasitics
TOP_PARASITICS ?= build/signoff/pcse_top/parasitics

# Runs that made the final results, as runs/runs.csv names them
ENGINE_RUN ?=
TOP_RUN ?=

# Hand-off folders, and three sessions at a time of one thread each
HANDOFF ?= build/handoff
HANDOFF_SCRATCH ?= build/hv_scratch
HANDOFF_JOBS ?= 3

HANDOFF_MODES = func shift capture
HANDOFF_CORNERS = slow fast
HV_VIEWS = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(mode)_$(corner)))
HV_ENGINE = $(HANDOFF)/pcse_engine
HV_TOP = $(HANDOFF)/pcse_top
HV_KIT = $(HANDOFF_SCRATCH)/kit
HV_LOGS = $(HANDOFF_SCRATCH)/logs
HV_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
HV_OPENROAD = openroad -no_init -no_splash -threads 1 -exit

# Files of each level
hv_files = $(1).gds $(1).lef $(1).v $(1)_pg.v $(HV_VIEWS:%=$(1)_%.lib) $(HV_VIEWS:%=$(1)_%.sdc) \
	$(HANDOFF_CORNERS:%=$(1)_%.spef)
HV_ENGINE_FILES = $(addprefix $(HV_ENGINE)/,$(call hv_files,pcse_engine))
HV_TOP_FILES = $(addprefix $(HV_TOP)/,$(call hv_files,pcse_top))

# Inputs of each level
hv_inputs = $(1)/6_final.odb $(1)/6_final.gds $(2)/SS.spef $(2)/FF.spef $(HANDOFF_MODES:%=constraints/pcse_$(3)_%.sdc)
HV_ENGINE_INPUTS = $(call hv_inputs,$(ENGINE_FINAL),$(ENGINE_PARASITICS),engine)
HV_TOP_INPUTS = $(call hv_inputs,$(TOP_FINAL),$(TOP_PARASITICS),top)

# Stage stamps of a level whose own build folder is handed off, to catch a rebuild under way
HV_ENGINE_STAMPS = $(if $(filter $(ENGINE_RESULTS),$(ENGINE_FINAL)),$(ENGINE_STAMPS))
HV_TOP_STAMPS = $(if $(filter $(TOP_RESULTS),$(TOP_FINAL)),$(TOP_STAMPS))

.PHONY: handoff handoff-views handoff-check
handoff:
	@flow/handoff/preflight.sh "$(ENGINE_RUN)" "$(TOP_RUN)" "$(HV_ENGINE_STAMPS)" "$(HV_TOP_STAMPS)" \
		$(HV_ENGINE_INPUTS) $(HV_TOP_INPUTS)
	rm -rf $(HV_ENGINE) $(HV_TOP) $(HV_LOGS) $(HV_KIT)
	mkdir -p $(HV_ENGINE) $(HV_TOP) $(HV_LOGS)
	$(MAKE) --no-print-directory -j$(HANDOFF_JOBS) handoff-views
	$(PYTHON) flow/handoff/manifest.py $(HV_ENGINE) --level pcse_engine --run $(ENGINE_RUN) \
		$(addprefix --source ,$(HV_ENGINE_INPUTS))
	$(PYTHON) flow/handoff/manifest.py $(HV_TOP) --level pcse_top --run $(TOP_RUN) \
		$(addprefix --source ,$(HV_TOP_INPUTS))

# Views of both levels, made only through make handoff, which empties the folders first
handoff-views: $(HV_ENGINE_FILES) $(HV_TOP_FILES)

# Kit Liberty of each corner, with the clock gates' clock arcs unconditional as sign-off reads them
hv_kit_slow = WC_NLDM_LIB_FILES
hv_kit_fast = BC_NLDM_LIB_FILES
$(HV_KIT)/slow.txt $(HV_KIT)/fast.txt: $(HV_KIT)/%.txt:
	@libs="$$($(MAKE) --no-print-directory -s -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath $(ENGINE_CONFIG)) \
		WORK_HOME=$(abspath $(HANDOFF_SCRATCH)/orfs) print-$(hv_kit_$*) | sed -n 's/^$(hv_kit_$*): //p')"; \
	test -n "$$libs" || { echo "handoff: the platform gave no $(hv_kit_$*)" >&2; exit 1; }; \
	$(PYTHON) flow/handoff/kit_liberty.py $(HV_KIT) $@ $$libs

# View session: script, level, mode, corner, final folder, parasitics folder, further libraries
hv_spef_slow = SS
hv_spef_fast = FF
hv_mode = $(word 1,$(subst _, ,$(1)))
hv_corner = $(word 2,$(subst _, ,$(1)))
hv_session = flow/handoff/session.sh $(HV_LOGS)/$(notdir $@).log env \
	VIEW_LIBS="$$(cat $(HV_KIT)/$(4).txt) $(7)" VIEW_MODE=$(3) VIEW_CORNER=$(4) \
	VIEW_ODB=$(5)/6_final.odb VIEW_SPEF=$(6)/$(hv_spef_$(4)).spef VIEW_SDC=constraints/pcse_$(2)_$(3).sdc \
	VIEW_OUT=$@ $(HV_OPENROAD) flow/handoff/$(1).tcl

# Engine timing views and constraints
$(HV_ENGINE)/pcse_engine_%.lib: $(HV_KIT)/slow.txt $(HV_KIT)/fast.txt
	@$(call hv_session,timing_model,engine,$(call hv_mode,$*),$(call hv_corner,$*),$(ENGINE_FINAL),$(ENGINE_PARASITICS),\
		$(HV_NLDM)/fakeram_256x64.lib)
	@$(PYTHON) flow/handoff/liberty_supply.py $@

$(HV_ENGINE)/pcse_engine_%.sdc: $(HV_KIT)/slow.txt $(HV_KIT)/fast.txt
	@$(call hv_session,constraints,engine,$(call hv_mode,$*),$(call hv_corner,$*),$(ENGINE_FINAL),$(ENGINE_PARASITICS),\
		$(HV_NLDM)/fakeram_256x64.lib)

# Top timing views and constraints, over the engine's view of the same mode and corner
$(HV_TOP)/pcse_top_%.lib: $(HV_ENGINE)/pcse_engine_%.lib
	@$(call hv_session,timing_model,top,$(call hv_mode,$*),$(call hv_corner,$*),$(TOP_FINAL),$(TOP_PARASITICS),\
		$(HV_NLDM)/fakeram7_64x256.lib $(HV_ENGINE)/pcse_engine_$*.lib)
	@$(PYTHON) flow/handoff/liberty_supply.py $@

$(HV_TOP)/pcse_top_%.sdc: $(HV_ENGINE)/pcse_engine_%.lib
	@$(call hv_session,constraints,top,$(call hv_mode,$*),$(call hv_corner,$*),$(TOP_FINAL),$(TOP_PARASITICS),\
		$(HV_NLDM)/fakeram7_64x256.lib $(HV_ENGINE)/pcse_engine_$*.lib)

# Abstract and netlists: level, final folder, highest signal layer, supply pin layers
hv_layout = flow/handoff/session.sh $(HV_LOGS)/$(1)_layout.log env VIEW_ODB=$(2)/6_final.odb VIEW_DESIGN=$(1) \
	VIEW_RAW_LEF=$(HANDOFF_SCRATCH)/$(1)_raw.lef VIEW_SUPPLY_LAYERS="$(4)" \
	VIEW_SUPPLY_SHAPES=$(HANDOFF_SCRATCH)/$(1)_supply.txt VIEW_NETLIST=$(HANDOFF)/$(1)/$(1).v \
	VIEW_PG_NETLIST=$(HANDOFF)/$(1)/$(1)_pg.v $(HV_OPENROAD) flow/handoff/layout.tcl && \
	$(PYTHON) flow/handoff/abstract.py $(HANDOFF_SCRATCH)/$(1)_raw.lef $(HANDOFF_SCRATCH)/$(1)_supply.txt \
	$(HANDOFF)/$(1)/$(1).lef --top-layer $(3)

$(HV_ENGINE)/pcse_engine.lef $(HV_ENGINE)/pcse_engine.v $(HV_ENGINE)/pcse_engine_pg.v &:
	@$(call hv_layout,pcse_engine,$(ENGINE_FINAL),M6,M6)

# The top's supply pins are its M8 and M9 straps, since the M8 mesh lies above the blocked layers
$(HV_TOP)/pcse_top.lef $(HV_TOP)/pcse_top.v $(HV_TOP)/pcse_top_pg.v &:
	@$(call hv_layout,pcse_top,$(TOP_FINAL),M7,M8 M9)

# Layout, with the engine's merged into the top's by the top's final stage, and sign-off's parasitics
$(HV_ENGINE)/pcse_engine.gds:
	cp $(ENGINE_FINAL)/6_final.gds $@

$(HV_TOP)/pcse_top.gds:
	cp $(TOP_FINAL)/6_final.gds $@

$(HANDOFF)/%_slow.spef:
	cp $($(if $(filter pcse_top/%,$*),TOP,ENGINE)_PARASITICS)/SS.spef $@

$(HANDOFF)/%_fast.spef:
	cp $($(if $(filter pcse_top/%,$*),TOP,ENGINE)_PARASITICS)/FF.spef $@

# Load every view once in the tool that reads it
handoff-check: $(HV_KIT)/slow.txt $(HV_KIT)/fast.txt
	HANDOFF_JOBS=$(HANDOFF_JOBS) HANDOFF_NLDM=$(HV_NLDM) PYTHON_EXE=$(or $(PYTHON_EXE),python3) \
		HANDOFF_ENGINE_RUN="$(ENGINE_RUN)" HANDOFF_TOP_RUN="$(TOP_RUN)" \
		flow/handoff/check.sh $(HANDOFF) $(HV_KIT) $(HANDOFF_SCRATCH)/check
