# ==============================================================================
# handoff.mk
# Hand-off views of both levels from the routed databases
# ==============================================================================

HANDOFF         := $(BUILD)/handoff
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES   := func shift
HANDOFF_SESSION := $(call src,flow/handoff.tcl) $(FLOW_COMMON)
LANE_MODEL      := $(call src,flow/view_margins.tcl scripts/view_margins.py constraints/lane_func.sdc)

# The hand-off's own views of each corner, from which the later views are written
handoff_spefs   = $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(call handoff_design,$(1))_$(corner).spef)
HANDOFF_LANE_LIB := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/lane/dfe_lane_$(corner).lib)

handoff_design = $(if $(filter top,$(1)),sentosa_dfe,dfe_lane)
handoff_views  = $(addprefix $(HANDOFF)/$(1)/$(call handoff_design,$(1)), .gds .lef .v \
                 $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
                 $(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
handoff_timing = $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
                 $(HANDOFF)/$(1)/timing/$(mode)_$(corner).rpt))
handoff_files  = $(call handoff_views,$(1)) $(call handoff_timing,$(1))

# A report's stem is MODE_CORNER
report_env = MODE=$(firstword $(subst _, ,$*)) CORNER=$(lastword $(subst _, ,$*))

define handoff_copy
@mkdir -p $(@D)
cp $< $@
endef

.PHONY: handoff

# Every file is listed with its size, and a missing or empty one fails
handoff: $(call handoff_files,lane) $(call handoff_files,top)
	@failed=0; \
	for file in $^; do \
		if [ -s $$file ]; then printf '%12d  %s\n' $$(stat -c %s $$file) $$file; \
		else echo "missing or empty: $$file"; failed=1; fi; \
	done; \
	exit $$failed

# ------------------------------------------------------------------------------
# Layout, netlist and parasitics
# ------------------------------------------------------------------------------

# The top's netlist instantiates dfe_lane as a black box, and its GDS takes
# the lane's layout in. The lane's netlist instantiates fakeram7_64x256 as a
# black box, which stays an empty cell in the GDS.
$(HANDOFF)/%.gds: $(BUILD)/$$(*D)/6_final.gds
	$(handoff_copy)

$(HANDOFF)/%.v: $(BUILD)/$$(*D)/6_final.v
	$(handoff_copy)

# Each corner extracted in a session of its own, with the kit's rules file
# (flow/handoff.tcl says how it differs from the flow's own extraction)
$(HANDOFF)/lane/dfe_lane_%.spef: $(LANE)/6_final.odb $(HANDOFF_SESSION)
	$(call openroad,lane,flow/handoff.tcl,handoff_spef_$*,HANDOFF=parasitics CORNER=$* HANDOFF_DIR=$(@D))

$(HANDOFF)/top/sentosa_dfe_%.spef: $(TOP)/6_final.odb $(HANDOFF_SESSION)
	$(call openroad,top,flow/handoff.tcl,handoff_spef_$*,HANDOFF=parasitics CORNER=$* HANDOFF_DIR=$(@D))

# ------------------------------------------------------------------------------
# Abstracts and Liberty
# ------------------------------------------------------------------------------

# The lane's abstract is the one the top was built on. Its Liberty is written
# here from the hand-off's SPEF of each corner, and the top's hand-off views
# read that Liberty; the lane views that the top's flow read come from the
# flow's own extraction.

# Views of an earlier stage are refused
lane_view_stage = @[ "$(VIEW_STAGE)" = 6_final ] || { echo "lane views from $(VIEW_STAGE), not 6_final"; exit 1; }

$(HANDOFF)/lane/dfe_lane.lef: $(LANE)/views/dfe_lane.lef
	$(lane_view_stage)
	$(handoff_copy)

$(HANDOFF)/lane/dfe_lane_%.lib: $(LANE)/6_final.odb $(HANDOFF)/lane/dfe_lane_%.spef $(LANE_MODEL) $(HANDOFF_SESSION)
	$(call openroad,lane,flow/handoff.tcl,handoff_model_$*,HANDOFF=model CORNER=$* HANDOFF_DIR=$(@D))

$(HANDOFF)/top/sentosa_dfe.lef: $(TOP)/6_final.odb $(HANDOFF_SESSION)
	$(call openroad,top,flow/handoff.tcl,handoff_abstract,HANDOFF=abstract HANDOFF_DIR=$(@D))

$(HANDOFF)/top/sentosa_dfe_%.lib: $(TOP)/6_final.odb $(HANDOFF)/top/sentosa_dfe_%.spef $(HANDOFF)/lane/dfe_lane_%.lib \
		$(HANDOFF)/lane/dfe_lane.lef $(call src,constraints/top_func.sdc) $(HANDOFF_SESSION)
	$(call openroad,top,flow/handoff.tcl,handoff_model_$*,HANDOFF=model CORNER=$* HANDOFF_DIR=$(@D) HANDOFF_LANE=$(HANDOFF)/lane)

# ------------------------------------------------------------------------------
# Constraints and timing
# ------------------------------------------------------------------------------

$(HANDOFF)/lane/dfe_lane_%.sdc: $(LANE)/6_final.odb $(call handoff_spefs,lane) \
		$(call src,constraints/lane_%.sdc) $(HANDOFF_SESSION)
	$(call openroad,lane,flow/handoff.tcl,handoff_sdc_$*,HANDOFF=constraints MODE=$* HANDOFF_DIR=$(@D))

$(HANDOFF)/top/sentosa_dfe_%.sdc: $(TOP)/6_final.odb $(call handoff_spefs,top) $(HANDOFF_LANE_LIB) $(HANDOFF)/lane/dfe_lane.lef \
		$(call src,constraints/top_%.sdc) $(HANDOFF_SESSION)
	$(call openroad,top,flow/handoff.tcl,handoff_sdc_$*,HANDOFF=constraints MODE=$* HANDOFF_DIR=$(@D) HANDOFF_LANE=$(HANDOFF)/lane)

$(call handoff_timing,lane): $(HANDOFF)/lane/timing/%.rpt: $(LANE)/6_final.odb $(call handoff_spefs,lane) \
		$(call src,constraints/lane_func.sdc constraints/lane_shift.sdc) $(HANDOFF_SESSION)
	$(call openroad,lane,flow/handoff.tcl,handoff_$*,HANDOFF=timing $(report_env) HANDOFF_DIR=$(HANDOFF)/lane)

$(call handoff_timing,top): $(HANDOFF)/top/timing/%.rpt: $(TOP)/6_final.odb $(call handoff_spefs,top) $(HANDOFF_LANE_LIB) \
		$(HANDOFF)/lane/dfe_lane.lef $(call src,constraints/top_func.sdc constraints/top_shift.sdc) $(HANDOFF_SESSION)
	$(call openroad,top,flow/handoff.tcl,handoff_$*,HANDOFF=timing $(report_env) HANDOFF_DIR=$(HANDOFF)/top HANDOFF_LANE=$(HANDOFF)/lane)
