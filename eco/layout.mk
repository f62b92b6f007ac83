# LANE ECO LAYOUT
# The ECO edits the closed lane's routed database, then the lane's own final stage and
# abstracts run on the result. ECO_LANE_SYNTH names the target that writes the patched netlist.
ECO_LANE_OUT ?= build/eco/rfc_lane
ECO_LANE_NETLIST ?= $(ECO_LANE_OUT)/synth.v
ECO_LANE_SYNTH ?= eco-lane-synth
ECO_LANE_RUN = DESIGN=$(LANE) OUT_DIR=$(CURDIR)/$(ECO_LANE_OUT) SDC=$(CURDIR)/$(LANE_SDC) \
  SHIFT_SDC=$(CURDIR)/$(LANE_SHIFT_SDC) $(STAGE)

.PHONY: eco-lane eco-lane-count eco-lane-slack

eco-lane: $(ECO_LANE_SYNTH)
	CLOSED_DIR=$(CURDIR)/$(LANE_OUT) PATCHED_NETLIST=$(CURDIR)/$(ECO_LANE_NETLIST) ECO_DIR=$(CURDIR)/eco \
	$(ECO_LANE_RUN) eco $(ECO_LANE_OUT)/repair.odb -- eco/lane_eco.tcl eco/patch_cones.py $(LANE_COMMON) \
	  $(LANE_SDC) $(LANE_OUT)/repair.odb $(LANE_OUT)/repair.v $(LANE_OUT)/synth.v $(ECO_LANE_NETLIST) -- \
	  $(OPENROAD) eco/lane_eco.tcl
	$(ECO_LANE_RUN) final $(ECO_LANE_OUT)/final.gds -- flow/lane/finish.tcl flow/gds.py flow/routed_image.py \
	  $(LANE_COMMON) $(LANE_SDC) $(ECO_LANE_OUT)/repair.odb $(ECO_LANE_OUT)/repair.spef -- \
	  $(OPENROAD) flow/lane/finish.tcl
	for corner in ss ff tt; do \
	  CORNER=$$corner STAGE_SETTINGS="DESIGN|CORNER" $(ECO_LANE_RUN) abstract_$$corner \
	    $(ECO_LANE_OUT)/$(LANE)_$$corner.lib -- flow/lane/abstract.tcl $(LANE_COMMON) $(LANE_SDC) \
	    $(ECO_LANE_OUT)/final.odb -- $(OPENROAD) flow/lane/abstract.tcl || exit 1; \
	done
	$(MAKE) eco-lane-count

# Added and changed instances against the closed lane, at most the specification's 2%
eco-lane-count:
	CLOSED_DB=$(CURDIR)/$(LANE_OUT)/final.odb ECO_DB=$(CURDIR)/$(ECO_LANE_OUT)/final.odb \
	  REPORT=$(CURDIR)/$(ECO_LANE_OUT)/reports/changes.txt $(OPENROAD) eco/count_changes.tcl

# The reconstruction stage's setup slack at SS, closed and ECO lane, on their SPEF
eco-lane-slack:
	for folder in $(LANE_OUT) $(ECO_LANE_OUT); do \
	  NETLIST=$$folder/final.v SPEF=$$folder/final.spef sta -no_init -exit eco/reconstruction_slack.tcl | grep WORST \
	    | sed "s|^|$$folder: |" || exit 1; \
	done

# TOP ON THE ECO LANE
# The top keeps its own layout. Its repaired database is finished again with the ECO
# lane's abstract, timing views and GDS. The top's RTL is not patched and its synthesis
# holds the lanes as black boxes, so its netlist is the closed top's.
ECO_TOP_OUT ?= build/eco/rfc_top
ECO_TOP_LANE_VIEWS = $(ECO_LANE_OUT)/rfc_lane.lef $(ECO_LANE_OUT)/rfc_lane_ss.lib $(ECO_LANE_OUT)/rfc_lane_ff.lib
ECO_TOP_RUN = DESIGN=$(TOP) OUT_DIR=$(CURDIR)/$(ECO_TOP_OUT) SDC=$(CURDIR)/$(TOP_SDC) \
  SHIFT_SDC=$(CURDIR)/$(TOP_SHIFT_SDC) TOP_SCRATCH=$(CURDIR)/$(ECO_TOP_OUT)/scratch \
  TOP_LANE_LEF=$(CURDIR)/$(ECO_LANE_OUT)/rfc_lane.lef TOP_LANE_LIB_SS=$(CURDIR)/$(ECO_LANE_OUT)/rfc_lane_ss.lib \
  TOP_LANE_LIB_FF=$(CURDIR)/$(ECO_LANE_OUT)/rfc_lane_ff.lib \
  TOP_LANE_ARRIVALS=$(CURDIR)/$(ECO_LANE_OUT)/reports/final.arrivals.txt \
  TOP_LANE_GDS=$(CURDIR)/$(ECO_LANE_OUT)/final.gds $(STAGE)

.PHONY: eco-top
eco-top: eco-lane top-repair
	$(ECO_TOP_RUN) synth $(ECO_TOP_OUT)/synth.v -- $(TOP_OUT)/synth.v -- cp $(TOP_OUT)/synth.v $(ECO_TOP_OUT)/synth.v
	$(ECO_TOP_RUN) repair $(ECO_TOP_OUT)/repair.odb -- $(TOP_OUT)/repair.odb -- \
	  cp $(TOP_OUT)/repair.odb $(ECO_TOP_OUT)/repair.odb
	FINAL_FROM=repair STAGE_SETTINGS="DESIGN|FINAL_FROM" $(ECO_TOP_RUN) final $(ECO_TOP_OUT)/final.gds -- \
	  flow/top/final.tcl flow/top/names.tcl flow/top/gds.py flow/routed_image.py $(TOP_COMMON) $(TOP_SDC) \
	  $(ECO_TOP_LANE_VIEWS) $(ECO_LANE_OUT)/final.gds $(ECO_TOP_OUT)/repair.odb -- $(OPENROAD) flow/top/final.tcl
