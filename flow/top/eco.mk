# POST-ROUTE ECO
# Slew repair and hold buffers on the routed top. ECO_INPUT is the routed database
# (make top-repair writes the default), and make top-final FINAL_FROM=eco finishes
# the result. The input's SPEF comes from a session of its own, since extraction
# rewrites the wires that the router must keep.
ECO_INPUT ?= $(TOP_OUT)/repair.odb
# Every net that the repair touches is routed again around wires that stay, and
# each leaves markers for the router's later passes. A 25% slew margin buffered 99
# nets and left 4,949 markers after the first pass, so the margin is kept small.
ECO_REPAIR_ARGS ?= -slew_margin 10 -cap_margin 10
ECO_HOLD_MARGIN ?= 10
# The south-east corner's old markers would keep the router at work through every pass
ECO_ROUTE_ITERATIONS ?= 6
ECO_RUN = ECO_INPUT=$(abspath $(ECO_INPUT)) ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
  ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_ROUTE_ARGS="-droute_end_iter $(ECO_ROUTE_ITERATIONS)" $(TOP_RUN)

.PHONY: top-eco

top-eco:
	ECO_STEP=parasitics STAGE_SETTINGS="DESIGN|ECO_STEP" $(ECO_RUN) eco_parasitics $(TOP_OUT)/eco_input.spef -- \
	  flow/top/eco.tcl flow/top/names.tcl $(TOP_COMMON) $(TOP_LANE_VIEWS) $(ECO_INPUT) -- \
	  $(OPENROAD) flow/top/eco.tcl
	ECO_STEP=repair STAGE_SETTINGS="DESIGN|ECO_STEP|ECO_REPAIR_ARGS|ECO_HOLD_MARGIN|ECO_ROUTE_ARGS" $(ECO_RUN) eco \
	  $(TOP_OUT)/eco.odb -- flow/top/eco.tcl flow/top/names.tcl $(TOP_COMMON) $(TOP_SDC) $(TOP_LANE_VIEWS) \
	  $(ECO_INPUT) $(TOP_OUT)/eco_input.spef -- $(ROUTE_OPENROAD) flow/top/eco.tcl
