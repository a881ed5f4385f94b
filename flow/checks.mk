# ==============================================================================
# checks.mk
# Project checks outside sign-off
# ==============================================================================

revision      ?= base
BUILD         ?= build/$(revision)
LANE          ?= $(BUILD)/lane
TOP           ?= $(BUILD)/top
CHECK_THREADS ?= 3
CHECK_OUT     ?= build/checks/$(revision)
OUTLINE_STAGE ?= 6_final
CHECK_STAGE   ?= 6_final

# Outlines of the base revision against the final one
OUTLINE_BASE  ?= build/base
OUTLINE_FINAL ?= build/final

PLACED_FLAT := --lane-db $(LANE)/4_place.odb --top-db $(TOP)/4_place.odb --no-spef \
               --threads $(CHECK_THREADS) --out $(CHECK_OUT)/flat_placed
ROUTED_FLAT := --lane-netlist $(LANE)/6_final.v --top-netlist $(TOP)/6_final.v \
               --lane-spef $(LANE)/6_final.spef --top-spef $(TOP)/6_final.spef --threads $(CHECK_THREADS)

.PHONY: checks checks-placed checks-self-test
.PHONY: check-four-state check-reset check-scan-lane check-scan-top check-slvt
.PHONY: check-outlines-lane check-outlines-top check-flat check-flat-func check-flat-shift check-insertion
.PHONY: check-flat-placed check-insertion-placed

# ------------------------------------------------------------------------------
# RTL
# ------------------------------------------------------------------------------

check-four-state:
	python3 scripts/four_state_reset.py --out $(CHECK_OUT)/four_state

# Reset pins reach only their synchronizers' first D inputs
check-reset:
	python3 scripts/reset_structure.py $(TOP)/1_synth.v sentosa_dfe --liberty $(LANE)/views/dfe_lane_tt.lib

# ------------------------------------------------------------------------------
# Netlists and layouts
# ------------------------------------------------------------------------------

# No flow outputs as prerequisites, so that a check never starts a rebuild.
# The scripts fail on a missing input instead.

check-scan-lane:
	python3 scripts/scan_shift.py --level lane --lane-db $(LANE)/$(CHECK_STAGE).odb --threads $(CHECK_THREADS) \
		--out $(CHECK_OUT)/scan

check-scan-top:
	python3 scripts/scan_shift.py --level top --lane-db $(LANE)/$(CHECK_STAGE).odb --top-db $(TOP)/$(CHECK_STAGE).odb \
		--threads $(CHECK_THREADS) --out $(CHECK_OUT)/scan

check-slvt:
	python3 scripts/slvt_share.py --revision $(revision) --final

check-outlines-lane check-outlines-top: check-outlines-%:
	python3 scripts/compare_outlines.py $(OUTLINE_BASE)/$*/$(OUTLINE_STAGE).def $(OUTLINE_FINAL)/$*/$(OUTLINE_STAGE).def

# ------------------------------------------------------------------------------
# Flat timing on the routed levels
# ------------------------------------------------------------------------------

# Both fail on any driver without parasitics that has a load, and on any
# register clock pin without a clock
check-flat: check-flat-func check-flat-shift

check-flat-func check-flat-shift: check-flat-%:
	python3 scripts/flat_timing.py --revision $(revision) --mode $* --threads $(CHECK_THREADS) --out $(CHECK_OUT)/flat

check-insertion:
	python3 scripts/clock_insertion.py --revision $(revision) --threads $(CHECK_THREADS) --out $(CHECK_OUT)/flat

# Placed netlists without parasitics, until routed results exist. Slack is
# taken with ideal clocks there, since the lanes have no tree yet.
check-flat-placed:
	python3 scripts/flat_timing.py $(PLACED_FLAT) --ideal-clocks

check-insertion-placed:
	python3 scripts/clock_insertion.py $(PLACED_FLAT)

pin-order:
	mkdir -p $(CHECK_OUT) && python3 scripts/pin_order.py $(TOP)/6_final.def > $(CHECK_OUT)/pin_order_$(revision).rst

# The insertion check's exit is ignored, since its limit is not what the table
# needs. The table fails on a missing CSV instead. Boundary slack reads the
# lane's Liberty of the hand-off (make handoff), written from the hand-off's
# extraction of each corner, beside sign-off's parasitics of the top.
lane-figures:
	mkdir -p $(CHECK_OUT)/lane_figures && rm -f $(CHECK_OUT)/lane_figures/arrivals.csv
	-python3 scripts/clock_insertion.py --revision $(revision) --threads $(CHECK_THREADS) --out $(CHECK_OUT)/lane_figures \
		--csv $(CHECK_OUT)/lane_figures/arrivals.csv
	python3 scripts/lane_figures.py --top-def $(TOP)/6_final.def --lane-lef $(LANE)/views/dfe_lane.lef \
		--arrivals $(CHECK_OUT)/lane_figures/arrivals.csv --top-signoff build/signoff/top-$(revision) \
		--lane-signoff build/signoff/lane-$(revision) --top-netlist $(TOP)/6_final.v \
		--top-spef "build/signoff/top-$(revision)/parasitics/{corner}.spef" \
		--top-sdc "build/signoff/top-$(revision)/timing/func/{corner}/effective.sdc" \
		--lane-views $(BUILD)/handoff/lane --threads $(CHECK_THREADS) --out $(CHECK_OUT)/lane_figures \
		> $(CHECK_OUT)/lane_figures_$(revision).rst

# ------------------------------------------------------------------------------
# Groups
# ------------------------------------------------------------------------------

checks: check-four-state check-reset check-scan-lane check-scan-top check-slvt check-flat check-insertion check-idle-power

checks-placed: CHECK_STAGE = 4_place
checks-placed: check-four-state check-scan-lane check-scan-top check-slvt check-flat-placed check-insertion-placed

# Each check fed a bad input must fail. The timing self-tests need the routed
# levels and their parasitics.
checks-self-test:
	python3 scripts/four_state_reset.py --self-test
	python3 scripts/scan_shift.py --self-test --level lane --lane-db $(LANE)/4_place.odb \
		--threads $(CHECK_THREADS) --out $(CHECK_OUT)/scan_self_test
	python3 scripts/slvt_share.py --self-test
	python3 scripts/check_floorplan.py --self-test --level lane --revision $(revision) $(LANE)/4_place.def
	python3 scripts/compare_outlines.py --self-test $(LANE)/$(OUTLINE_STAGE).def --out $(CHECK_OUT)/outlines
	python3 scripts/compare_outlines.py --self-test $(TOP)/$(OUTLINE_STAGE).def --out $(CHECK_OUT)/outlines
	python3 scripts/flat_timing.py --self-test $(ROUTED_FLAT) --out $(CHECK_OUT)/flat_self_test
	python3 scripts/clock_insertion.py --self-test $(ROUTED_FLAT) --out $(CHECK_OUT)/insertion_self_test

# ------------------------------------------------------------------------------
# Sign-off
# ------------------------------------------------------------------------------

# Every level from its sources to GDS, the bump feed points against the
# committed ones, the sign-off command on each level, and the project's own
# checks on the final databases. A failing step does not stop the later
# ones, except that neither the lane's sign-off nor the top runs on a lane
# whose flow failed; the target fails at the end if any step failed.
SIGNOFF_THREADS ?= 8
FAILED          := $(BUILD)/signoff.failed

.PHONY: signoff
signoff:
	@mkdir -p $(BUILD) && rm -f $(FAILED) && date +%s > $(BUILD)/signoff.start
	$(MAKE) lane-gds lane-views || echo lane-flow >> $(FAILED)
	@# The lane is judged before the top is built, so that its result (and
	@# a release run of it) does not wait for the top
	if [ -s $(FAILED) ]; then echo lane-signoff-not-run >> $(FAILED); else \
		signoff run signoff/lane.toml -D revision=$(revision) -j $(SIGNOFF_THREADS) --record || echo lane-signoff >> $(FAILED); fi
	@# The top needs the lane's views, and its make would only run the
	@# lane's failed stage again
	if grep -q lane-flow $(FAILED) 2>/dev/null; then echo top-flow-not-run >> $(FAILED); else $(MAKE) top-gds || echo top-flow >> $(FAILED); fi
	python3 scripts/bump_sources.py $(TOP)/6_final.def --out $(TOP)/bumps.toml || echo bumps >> $(FAILED)
	diff <(grep -v '^#' $(TOP)/bumps.toml) <(grep -v '^#' signoff/top_bumps.toml) || echo bumps-changed >> $(FAILED)
	signoff run signoff/top.toml -D revision=$(revision) -j $(SIGNOFF_THREADS) --record || echo top-signoff >> $(FAILED)
	@# -k: a failed check does not keep the later ones from running
	$(MAKE) -k checks || echo checks >> $(FAILED)
	$(if $(filter final,$(revision)),$(MAKE) check-outlines-lane check-outlines-top || echo outlines >> $(FAILED))
	@echo "make signoff: $$(( $$(date +%s) - $$(cat $(BUILD)/signoff.start) )) s, flow THREADS=$(THREADS), signoff -j $(SIGNOFF_THREADS)"
	@if [ -s $(FAILED) ]; then echo "failed: $$(tr '\n' ' ' < $(FAILED))"; exit 1; fi

.PHONY: check-idle-power

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

check-idle-power:
	python3 scripts/idle_power.py --lane-db $(LANE)/6_final.odb --lane-spef $(LANE)/6_final.spef \
		--top-db $(TOP)/6_final.odb --top-spef $(TOP)/6_final.spef --threads $(CHECK_THREADS) \
		--out $(CHECK_OUT)/idle_power
