# ==============================================================================
# Makefile
# Sentosa-DFE build entry points
# ==============================================================================

revision ?= base
THREADS  ?= 8
RTL_DIR  ?= rtl

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDEXPANSION:
.SECONDARY:

# ==============================================================================
# Physical flow
# ==============================================================================

BUILD ?= build/$(revision)
LANE  := $(BUILD)/lane
TOP   := $(BUILD)/top

# A stage depends on the content of its source files, through a checksum
# stamp that is rewritten only when the file's content changes, so that a
# fresh checkout with new dates rebuilds nothing that is up to date
STAMPS := $(BUILD)/stamps
src = $(addsuffix .md5,$(addprefix $(STAMPS)/,$(1)))

$(STAMPS)/%.md5: %
	@mkdir -p $(@D)
	@sum=$$(md5sum < $<); [ -f $@ ] && [ "$$(cat $@)" = "$$sum" ] || echo "$$sum" > $@

FLOW_COMMON := $(call src,flow/config.tcl flow/open.tcl)
RTL_LIB     := $(wildcard $(RTL_DIR)/lib/*.sv)

run_env = LEVEL=$(1) REVISION=$(revision) BUILD_DIR=$(BUILD)/$(1) THREADS=$(THREADS) RTL_DIR=$(RTL_DIR) LANE_VIEWS=$(LANE)/views

# $(call openroad,level,script,log[,environment])
define openroad
	@mkdir -p $(BUILD)/$(1)
	@echo "openroad $(2) -> $(BUILD)/$(1)/$(3).log"
	@start=$$(date +%s); \
	if ! $(4) $(call run_env,$(1)) openroad -no_init -no_splash -exit $(2) > $(BUILD)/$(1)/$(3).log 2>&1; then \
		tail -n 30 $(BUILD)/$(1)/$(3).log; exit 1; fi; \
	echo "  $(3): $$(( $$(date +%s) - start )) s"
endef

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-report lane-views lane-check lane-picture lane-flow
.PHONY: top-synth top-floorplan top-pdn top-place top-report top-check top-picture top-flow flow-clean

lane-synth:     $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_floorplan.odb
lane-pdn:       $(LANE)/3_pdn.odb
lane-place:     $(LANE)/4_place.odb
lane-report:    $(LANE)/4_place.timing.txt
lane-views:     $(LANE)/views/dfe_lane.lef
lane-check:     $(LANE)/4_place.def
	python3 scripts/check_floorplan.py --level lane --revision $(revision) $(LANE)/4_place.def
lane-picture:   $(LANE)/4_place.png
lane-flow: lane-report lane-check

top-synth:     $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_floorplan.odb
top-pdn:       $(TOP)/3_pdn.odb
top-place:     $(TOP)/4_place.odb
top-report:    $(TOP)/4_place.timing.txt
top-check:     $(TOP)/4_place.def
	python3 scripts/check_floorplan.py --level top --revision $(revision) $(TOP)/4_place.def
top-picture:   $(TOP)/4_place.png
top-flow: top-report top-check

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A netlist equal to the one before keeps its date, so that an RTL edit that
# leaves this level's netlist unchanged (a final-revision block, a comment)
# rebuilds nothing after synthesis
$(BUILD)/%/1_synth.done: $(call src,flow/synth.tcl flow/config.tcl) $$(call src,$$(if $$(filter top,$$*),$(RTL_LIB)) $$(wildcard $(RTL_DIR)/$$*/*.sv))
	@mkdir -p $(@D)
	@echo "yosys flow/synth.tcl -> $(@D)/1_synth.log"
	@start=$$(date +%s); \
	if [ -f $(@D)/1_synth.v ]; then cp -p $(@D)/1_synth.v $(@D)/1_synth.previous.v; fi; \
	if ! $(call run_env,$*) yosys -c flow/synth.tcl > $(@D)/1_synth.log 2>&1; then \
		rm -f $(@D)/1_synth.previous.v; tail -n 30 $(@D)/1_synth.log; exit 1; fi; \
	if [ -f $(@D)/1_synth.previous.v ] && cmp -s $(@D)/1_synth.previous.v $(@D)/1_synth.v; then \
		mv $(@D)/1_synth.previous.v $(@D)/1_synth.v; echo "  netlist unchanged, stages after synthesis kept"; \
	else rm -f $(@D)/1_synth.previous.v; fi; \
	touch $@; \
	echo "  1_synth: $$(( $$(date +%s) - start )) s"

$(BUILD)/%/1_synth.v: $(BUILD)/%/1_synth.done ;

$(BUILD)/%/2_floorplan.odb: $(BUILD)/%/1_synth.v $(call src,flow/floorplan.tcl flow/dft.tcl) $(FLOW_COMMON) \
		$(call src,flow/%/floorplan.tcl flow/%/pins.tcl constraints/%_func.sdc)
	$(call openroad,$*,flow/floorplan.tcl,2_floorplan)

$(BUILD)/%/3_pdn.odb: $(BUILD)/%/2_floorplan.odb $(call src,flow/pdn.tcl flow/%/pdn.tcl) $(FLOW_COMMON)
	$(call openroad,$*,flow/pdn.tcl,3_pdn)

$(BUILD)/%/4_place.odb $(BUILD)/%/4_place.def: $(BUILD)/%/3_pdn.odb $(call src,flow/place.tcl flow/dft.tcl) $(FLOW_COMMON) \
		$(call src,constraints/%_func.sdc) $$(call src,$$(wildcard flow/$$*/place.tcl))
	$(call openroad,$*,flow/place.tcl,4_place)

$(BUILD)/%/4_place.timing.txt: $(BUILD)/%/4_place.odb $(call src,flow/report.tcl) $(FLOW_COMMON)
	$(call openroad,$*,flow/report.tcl,4_report)

$(BUILD)/%/4_place.png: $(BUILD)/%/4_place.def $(call src,flow/density_map.py)
	python3 flow/density_map.py --level $* $< $@

# Lane views for the top, one openroad session a corner, from the routed lane
# unless VIEW_STAGE names another stage
VIEW_STAGE ?= 6_final
$(LANE)/views/dfe_lane.lef: $(LANE)/$(VIEW_STAGE).odb \
		$(call src,flow/views.tcl flow/view_margins.tcl scripts/view_margins.py constraints/lane_func.sdc) $(FLOW_COMMON)
	@mkdir -p $(@D)
	@for corner in ss tt ff; do \
		echo "openroad flow/views.tcl -> $(LANE)/5_views_$$corner.log"; \
		if ! CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call run_env,lane) openroad -no_init -no_splash -exit flow/views.tcl \
			> $(LANE)/5_views_$$corner.log 2>&1; then tail -n 30 $(LANE)/5_views_$$corner.log; exit 1; fi; \
	done

$(LANE)/views/dfe_lane_ss.lib $(LANE)/views/dfe_lane_tt.lib $(LANE)/views/dfe_lane_ff.lib: $(LANE)/views/dfe_lane.lef

# The top's synthesis and floorplan read only the lane's ports and outline,
# which stay fixed, so a new lane view does not rebuild them. The clock tree
# balances the top to the lane's latency and is rebuilt on a new view.
$(TOP)/1_synth.done: | $(LANE)/views/dfe_lane_ss.lib
$(TOP)/2_floorplan.odb: | $(LANE)/views/dfe_lane.lef

flow-clean:
	rm -rf $(LANE) $(TOP)

# ==============================================================================
# Back end, own checks and CI
# ==============================================================================

-include flow/backend.mk
-include flow/handoff.mk
-include flow/checks.mk

.PHONY: ci
ci:
	bash scripts/ci.sh
