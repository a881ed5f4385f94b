# ==============================================================================
# backend.mk
# Clock tree, routing, ECO and stream-out targets
# ==============================================================================

KLAYOUT_TECH := $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt
KIT_GDS      := $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KIT_LEFS      = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
                $(foreach tag,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef) \
                $(FLOW_HOME)/platforms/asap7/lef/fakeram7_64x256.lef
BACKEND     := $(call src,flow/backend.tcl) $(FLOW_COMMON)

.PHONY: lane-cts lane-route lane-eco lane-gds lane-layout top-cts top-route top-eco top-gds top-layout

lane-cts:   $(LANE)/5_cts.odb
lane-route: $(LANE)/6_route.odb
lane-eco:   $(LANE)/7_eco.odb
lane-gds:   $(LANE)/6_final.gds $(LANE)/6_final.spef
lane-layout: $(LANE)/6_final.png

top-cts:    $(TOP)/5_cts.odb
top-route:  $(TOP)/6_route.odb
top-eco:    $(TOP)/7_eco.odb
top-gds:    $(TOP)/6_final.gds $(TOP)/6_final.spef $(TOP)/7_eco.crossings.txt
top-layout: $(TOP)/6_final.png

# ------------------------------------------------------------------------------
# Stages
# ------------------------------------------------------------------------------

# A stage of several sessions writes its database in the first and rewrites
# it in the later ones, so a run killed between them (a machine or session
# stop, which .DELETE_ON_ERROR does not see) would leave a database that
# looks built. Such a recipe holds a marker beside its target while it runs,
# with the process number of the make that runs it; a marker found when make
# starts, whose make is gone, takes the stage as not built. A make running
# beside it in the same folder leaves the stage alone.
$(foreach marker,$(wildcard $(BUILD)/*/*.partial),\
	$(shell kill -0 $$(cat $(marker)) 2>/dev/null || rm -f $(basename $(marker)) $(marker)))

# The top's clock crossings at SS and FF, one corner a session, after each
# stage: repaired for hold after the tree, reported after routing, and
# required to meet after the ECO round
define crossings
@rm -f $(TOP)/$(1).crossings.txt
$(call openroad,top,flow/top/crossings.tcl,$(1)_crossings_ss,CORNER=ss STAGE=$(1) REPAIR=$(2) CHECK=$(3))
$(call openroad,top,flow/top/crossings.tcl,$(1)_crossings_ff,CORNER=ff STAGE=$(1) REPAIR=$(2) CHECK=$(3))
endef

$(BUILD)/%/5_cts.odb: $(BUILD)/%/4_place.odb $(call src,flow/cts.tcl constraints/%_func.sdc) $(BACKEND)
	$(call openroad,$*,flow/cts.tcl,5_cts)

# The top feeds its AXI gate, moves its port registers' clocks, lays its
# scan enable tree and repairs hold in shift mode, each in a session of its
# own after the tree
$(TOP)/5_cts.odb: $(TOP)/4_place.odb $(call src,flow/cts.tcl constraints/top_func.sdc constraints/top_shift.sdc) $(BACKEND) \
		$(call src,flow/top/clock.tcl flow/top/after_tree.tcl flow/top/scan_enable.tcl flow/top/shift_hold.tcl flow/top/crossings.tcl) $(LANE)/views/dfe_lane_ss.lib $(LANE)/views/dfe_lane.lef
	@mkdir -p $(@D) && echo $$PPID > $@.partial
	$(call openroad,top,flow/cts.tcl,5_cts)
	$(call openroad,top,flow/top/after_tree.tcl,5_cts_after)
	$(call openroad,top,flow/top/scan_enable.tcl,5_cts_scan_en)
	$(call openroad,top,flow/top/shift_hold.tcl,5_cts_shift)
	$(call crossings,5_cts,1,1)
	@rm -f $@.partial

$(BUILD)/%/6_route.odb: $(BUILD)/%/5_cts.odb $(call src,flow/route.tcl constraints/%_func.sdc) $(BACKEND)
	$(call openroad,$*,flow/route.tcl,6_route)

$(TOP)/6_route.odb: $(TOP)/5_cts.odb $(call src,flow/route.tcl constraints/top_func.sdc flow/top/crossings.tcl flow/top/guides.tcl) $(BACKEND)
	@echo $$PPID > $@.partial
	$(call openroad,top,flow/route.tcl,6_route)
	$(call crossings,6_route,0,0)
	@rm -f $@.partial

$(BUILD)/%/7_eco.odb: $(BUILD)/%/6_route.odb $(call src,flow/eco.tcl flow/lane/hold_recovery.tcl constraints/%_func.sdc) $(BACKEND)
	$(call openroad,$*,flow/eco.tcl,7_eco)

# The top takes two rounds. On the base top of run clean-base one round left
# -2.7 ps of setup at a lane gate's enable and a clock leaf at 63.5 ps, and a
# second round on its output cleared both (run clean-base-patch).
$(TOP)/7_eco.odb: $(TOP)/6_route.odb $(call src,flow/eco.tcl flow/top/clock_leaves.tcl flow/top/guides.tcl flow/top/eco_repair.tcl constraints/top_func.sdc) $(BACKEND)
	@echo $$PPID > $@.partial
	$(call openroad,top,flow/eco.tcl,7_eco_first,ECO_OUTPUT=7_eco_first)
	$(call openroad,top,flow/eco.tcl,7_eco,ECO_INPUT=7_eco_first)
	@rm -f $@.partial

# A miss here fails the build without taking the ECO database with it
$(TOP)/7_eco.crossings.txt: $(TOP)/7_eco.odb $(call src,flow/top/crossings.tcl)
	$(call crossings,7_eco,0,1)

# The ECO round writes the final database, netlist and parasitics
$(BUILD)/%/6_final.odb $(BUILD)/%/6_final.def $(BUILD)/%/6_final.v $(BUILD)/%/6_final.spef: $(BUILD)/%/7_eco.odb ;

# ------------------------------------------------------------------------------
# Stream-out
# ------------------------------------------------------------------------------

# KLayout finds the LEFs relative to the DEF, so the technology file is
# written beside it. The SRAM has no layout in the kit and stays an empty
# cell, which is a black box to the decks.
$(BUILD)/%/6_final.gds: $(BUILD)/%/6_final.def
	@echo "klayout def2stream -> $(@D)/6_gds.log"
	@start=$$(date +%s); \
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) \
		--output $(@D)/klayout.lyt --lef-files $(KIT_LEFS) $(if $(filter top,$*),$(LANE)/views/dfe_lane.lef) \
		--reference-dir $(@D) > $(@D)/6_gds.log 2>&1; \
	if ! GDS_ALLOW_EMPTY='fakeram.*' klayout -zz -rd design_name=$(if $(filter top,$*),sentosa_dfe,dfe_lane) \
		-rd in_def=$< -rd in_files="$(KIT_GDS) $(if $(filter top,$*),$(LANE)/6_final.gds)" \
		-rd seal_file= -rd layer_map= -rd tech_file=$(@D)/klayout.lyt -rd out_file=$@ \
		-r $(FLOW_HOME)/util/def2stream.py >> $(@D)/6_gds.log 2>&1; then \
		rm -f $@; tail -n 30 $(@D)/6_gds.log; exit 1; fi; \
	echo "  6_gds: $$(( $$(date +%s) - start )) s"

$(BUILD)/%/6_final.png: $(BUILD)/%/6_final.gds $(call src,flow/layout_picture.py)
	klayout -zz -r flow/layout_picture.py -rd gds=$< -rd png=$@ -rd width=$(if $(filter top,$*),1400,360)
