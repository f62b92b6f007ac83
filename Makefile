SHELL := /bin/sh
FLOW_HOME ?= /opt/orfs/flow

# THREAD COUNTS
# The placer and the router give one result at one thread count, so every layout stage
# has its count fixed here and a command line cannot change it. The lane is laid out
# while little else runs, so it takes most of the machine; the lane ECO runs beside the
# top's route and keeps four, as do the top's stages before and after the route.
override THREADS := 4
override LANE_THREADS := 12
OPENROAD := openroad -threads $(THREADS) -no_init -exit
LANE_OPENROAD := openroad -threads $(LANE_THREADS) -no_init -exit
STAGE := flow/stage.sh
export FLOW_HOME THREADS
export FLOW_DIR := $(CURDIR)/flow

COMMON := flow/common/platform.tcl flow/common/open.tcl flow/common/checks.tcl

# Each stage hashes the scripts it sources, so that an edit reruns only the stages it touches

.PHONY: help ci
help:
	@echo "lane-synth lane-floorplan lane-pdn lane-place   synthesis to detailed placement of rfc_lane"
	@echo "lane-cts lane-groute lane-route lane-repair     clock tree, routing, post-route timing repair"
	@echo "lane-final                                      fill, GDS, netlist, abstract and timing views"
	@echo "lane-check                                      floorplan and scan targets on the placed lane"
	@echo "lane-ci                                         synthesis through placement, with the checks"
	@echo "top-synth ... top-final                         the same stages for rfc_top, on the lane's views"
	@echo "checks                                          the project's own checks on the final layouts"
	@echo "signoff                                         both levels to GDS, the sign-off command at both, the own checks"
	@echo "ci                                              the integration checks: bench, coverage, mutants, flow to placement, early sign-off"

# LANE
LANE := rfc_lane
LANE_OUT := build/$(LANE)
LANE_RTL := rtl/rfc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv))
LANE_SDC := constraints/rfc_lane_func.sdc
LANE_SHIFT_SDC := constraints/rfc_lane_shift.sdc
LANE_COMMON := $(COMMON) flow/lane/config.tcl
LANE_RUN = THREADS=$(LANE_THREADS) DESIGN=$(LANE) OUT_DIR=$(CURDIR)/$(LANE_OUT) SDC=$(CURDIR)/$(LANE_SDC) \
  SHIFT_SDC=$(CURDIR)/$(LANE_SHIFT_SDC) $(STAGE)

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-groute lane-route lane-repair lane-final lane-check lane-ci

lane-synth:
	ABC_PERIOD=1000 RTL_FILES="$(LANE_RTL)" STAGE_SETTINGS="DESIGN|ABC_PERIOD|RTL_FILES" \
	$(LANE_RUN) synth $(LANE_OUT)/synth.v -- flow/lane/synth.tcl flow/common/platform.tcl $(LANE_RTL) -- \
	  yosys -c flow/lane/synth.tcl

lane-floorplan: lane-synth
	$(LANE_RUN) floorplan $(LANE_OUT)/floorplan.odb -- flow/lane/floorplan.tcl flow/lane/pins.tcl $(LANE_COMMON) \
	  $(LANE_OUT)/synth.v -- $(LANE_OPENROAD) flow/lane/floorplan.tcl

lane-pdn: lane-floorplan
	$(LANE_RUN) pdn $(LANE_OUT)/pdn.odb -- flow/lane/pdn.tcl $(LANE_COMMON) \
	  $(LANE_OUT)/floorplan.odb -- $(LANE_OPENROAD) flow/lane/pdn.tcl

lane-place: lane-pdn
	$(LANE_RUN) place $(LANE_OUT)/place.odb -- flow/lane/place.tcl flow/lane/pins.tcl flow/common/scan.tcl \
	  flow/image.py $(LANE_COMMON) $(LANE_SDC) \
	  $(LANE_OUT)/pdn.odb -- $(LANE_OPENROAD) flow/lane/place.tcl

lane-cts: lane-place
	$(LANE_RUN) cts $(LANE_OUT)/cts.odb -- flow/lane/cts.tcl flow/common/clock.tcl $(LANE_COMMON) $(LANE_SDC) \
	  $(LANE_OUT)/place.odb -- $(LANE_OPENROAD) flow/lane/cts.tcl

lane-groute: lane-cts
	$(LANE_RUN) groute $(LANE_OUT)/groute.odb -- flow/lane/groute.tcl $(LANE_COMMON) $(LANE_SDC) \
	  $(LANE_OUT)/cts.odb -- $(LANE_OPENROAD) flow/lane/groute.tcl

lane-route: lane-groute
	$(LANE_RUN) route $(LANE_OUT)/route.odb -- flow/lane/route.tcl $(LANE_COMMON) $(LANE_SDC) \
	  $(LANE_OUT)/groute.odb -- $(LANE_OPENROAD) flow/lane/route.tcl

lane-repair: lane-route
	$(LANE_RUN) repair $(LANE_OUT)/repair.odb -- flow/lane/repair.tcl $(LANE_COMMON) $(LANE_SDC) \
	  $(LANE_OUT)/route.odb -- $(LANE_OPENROAD) flow/lane/repair.tcl

lane-final: lane-repair
	$(LANE_RUN) final $(LANE_OUT)/final.gds -- flow/lane/finish.tcl flow/gds.py flow/routed_image.py $(LANE_COMMON) \
	  $(LANE_SDC) $(LANE_OUT)/repair.odb $(LANE_OUT)/repair.spef -- $(LANE_OPENROAD) flow/lane/finish.tcl
	for corner in ss ff tt; do \
	  CORNER=$$corner STAGE_SETTINGS="DESIGN|CORNER" $(LANE_RUN) abstract_$$corner \
	    $(LANE_OUT)/$(LANE)_$$corner.lib -- flow/lane/abstract.tcl $(LANE_COMMON) $(LANE_SDC) \
	    $(LANE_OUT)/final.odb -- $(LANE_OPENROAD) flow/lane/abstract.tcl || exit 1; \
	done

# FLOORPLAN_DB and PLACED_DB point the check at other databases
lane-check: lane-place
	DESIGN=$(LANE) OUT_DIR=$(CURDIR)/$(LANE_OUT) $(OPENROAD) scripts/check_floorplan.tcl

lane-ci: lane-place lane-check

# OTHER LEVELS AND CHECKS
-include flow/top/top.mk
-include scripts/checks.mk
-include eco/eco.mk
-include scripts/handoff.mk
-include eco/layout.mk

# INTEGRATION
ci:
	scripts/ci.sh

# SIGN-OFF
# From a clean checkout: both levels to GDS, signoff run at both levels, own checks
.PHONY: signoff
signoff:
	scripts/signoff.sh
