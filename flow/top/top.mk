# TOP
# rfc_top with the eight lanes as a hardened block, read from the lane's abstract
# (LEF and Liberty at SS and FF). Included from the Makefile; it also runs alone
# with make -f flow/top/top.mk.

FLOW_HOME ?= /opt/orfs/flow
THREADS ?= 4
OPENROAD ?= openroad -threads $(THREADS) -no_init -exit
STAGE ?= flow/stage.sh
COMMON ?= flow/stage.sh flow/common/platform.tcl flow/common/open.tcl flow/common/checks.tcl
export FLOW_HOME THREADS
export FLOW_DIR ?= $(CURDIR)/flow

TOP := rfc_top
TOP_OUT ?= build/$(TOP)
TOP_SCRATCH ?= build/top_flow
TOP_RTL ?= rtl/rfc_pkg.sv $(sort $(wildcard rtl/lib/*.sv)) $(sort $(wildcard rtl/lane/*.sv)) \
  $(sort $(wildcard rtl/top/*.sv))
TOP_SDC := constraints/rfc_top_func.sdc
TOP_SHIFT_SDC := constraints/rfc_top_shift.sdc
TOP_LANE_LEF ?= build/rfc_lane/rfc_lane.lef
TOP_LANE_LIB_SS ?= build/rfc_lane/rfc_lane_ss.lib
TOP_LANE_LIB_FF ?= build/rfc_lane/rfc_lane_ff.lib
TOP_LANE_VIEWS = $(TOP_LANE_LEF) $(TOP_LANE_LIB_SS) $(TOP_LANE_LIB_FF)
TOP_LANE_GDS ?= build/rfc_lane/final.gds
# The detailed router's threads, fixed like the others, and a cap on its passes, so that
# a route that is not converging still ends with a database. The markers stood still
# from the ninth pass, and in the twelfth the router grew to 36 GB and was stopped.
override ROUTE_THREADS := 12
ROUTE_ITERATIONS := 10
ROUTE_RUN = THREADS=$(ROUTE_THREADS) STAGE_SETTINGS="DESIGN|ROUTE_ARGS" $(TOP_RUN)
ROUTE_OPENROAD = openroad -threads $(ROUTE_THREADS) -no_init -exit
# The lane's mean register arrival behind its clock pin, measured on its routed database
TOP_LANE_ARRIVALS ?= build/rfc_lane/reports/final.arrivals.txt
TOP_COMMON := $(COMMON) flow/common/scan.tcl flow/top/setup.tcl flow/top/units.tcl flow/top/scan.tcl
TOP_RUN = DESIGN=$(TOP) OUT_DIR=$(CURDIR)/$(TOP_OUT) SDC=$(CURDIR)/$(TOP_SDC) \
  SHIFT_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) TOP_SCRATCH=$(CURDIR)/$(TOP_SCRATCH) \
  TOP_LANE_LEF=$(CURDIR)/$(TOP_LANE_LEF) TOP_LANE_LIB_SS=$(CURDIR)/$(TOP_LANE_LIB_SS) \
  TOP_LANE_LIB_FF=$(CURDIR)/$(TOP_LANE_LIB_FF) TOP_LANE_ARRIVALS=$(CURDIR)/$(TOP_LANE_ARRIVALS) \
  TOP_LANE_GDS=$(CURDIR)/$(TOP_LANE_GDS) $(STAGE)

.PHONY: top-synth top-floorplan top-pdn top-place top-cts top-groute top-route top-repair top-final top-ci

top-synth:
	ABC_PERIOD=1000 RTL_FILES="$(TOP_RTL)" STAGE_SETTINGS="DESIGN|ABC_PERIOD|RTL_FILES" \
	$(TOP_RUN) synth $(TOP_OUT)/synth.v -- flow/top/synth.tcl $(COMMON) $(TOP_RTL) -- \
	  yosys -c flow/top/synth.tcl
	@cat $(TOP_OUT)/reports/synth_cells.txt
	python3 scripts/check_reset_paths.py $(TOP_OUT)/synth.v $(TOP_SCRATCH)/lib/*

top-floorplan: top-synth
	$(TOP_RUN) floorplan $(TOP_OUT)/floorplan.odb -- flow/top/floorplan.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_OUT)/synth.v -- $(OPENROAD) flow/top/floorplan.tcl

top-pdn: top-floorplan
	$(TOP_RUN) pdn $(TOP_OUT)/pdn.odb -- flow/top/pdn.tcl $(TOP_COMMON) $(TOP_LANE_VIEWS) \
	  $(TOP_OUT)/floorplan.odb -- $(OPENROAD) flow/top/pdn.tcl

top-place: top-pdn
	$(TOP_RUN) place $(TOP_OUT)/place.odb -- flow/top/place.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_OUT)/pdn.odb -- $(OPENROAD) flow/top/place.tcl
	$(TOP_RUN) picture $(TOP_OUT)/place.png -- flow/top/picture.tcl flow/common/picture.py \
	  $(TOP_OUT)/place.def $(TOP_LANE_LEF) -- openroad -no_init -exit flow/top/picture.tcl

top-cts: top-place
	$(TOP_RUN) cts $(TOP_OUT)/cts.odb -- flow/top/cts.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_LANE_ARRIVALS) $(TOP_OUT)/place.odb -- $(OPENROAD) flow/top/cts.tcl

top-groute: top-cts
	$(TOP_RUN) groute $(TOP_OUT)/groute.odb -- flow/top/groute.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_OUT)/cts.odb -- $(OPENROAD) flow/top/groute.tcl

top-route: top-groute
	ROUTE_ARGS="$(if $(ROUTE_ITERATIONS),-droute_end_iter $(ROUTE_ITERATIONS))" $(ROUTE_RUN) route $(TOP_OUT)/route.odb -- flow/top/route.tcl flow/top/names.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_OUT)/groute.odb -- $(ROUTE_OPENROAD) flow/top/route.tcl

top-repair: top-route
	$(TOP_RUN) repair $(TOP_OUT)/repair.odb -- flow/top/repair.tcl flow/top/names.tcl $(TOP_COMMON) $(TOP_SDC) \
	  $(TOP_LANE_VIEWS) $(TOP_OUT)/route.odb $(TOP_OUT)/reports/route.drc.rpt -- $(OPENROAD) flow/top/repair.tcl

# The routed picture is kept with the run records. FINAL_FROM=route takes the routed
# database without the ECO's flavour swaps.
FINAL_FROM ?= repair
top-final: top-$(FINAL_FROM)
	FINAL_FROM=$(FINAL_FROM) STAGE_SETTINGS="DESIGN|FINAL_FROM" $(TOP_RUN) final $(TOP_OUT)/final.gds -- \
	  flow/top/final.tcl flow/top/names.tcl flow/top/gds.py flow/routed_image.py $(TOP_COMMON) $(TOP_SDC) $(TOP_LANE_VIEWS) \
	  $(TOP_LANE_GDS) $(TOP_OUT)/$(FINAL_FROM).odb -- $(OPENROAD) flow/top/final.tcl
	cp $(TOP_OUT)/routed.png runs/rfc_top_routed.png

top-ci: top-place
-include flow/top/eco.mk
