# ECO: RECONSTRUCTION POINT
# The frozen sources stay as they are. eco-sources copies them to build/eco/src with the
# patches applied, and eco-lane-synth synthesizes the patched lane with the lane's own script.
ECO_OUT := build/eco
ECO_SRC := $(ECO_OUT)/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_FROZEN = $(shell find rtl model tb -type f | LC_ALL=C sort)
ECO_LANE_OUT ?= $(ECO_OUT)/rfc_lane
ECO_LANE_RTL := $(addprefix $(ECO_SRC)/,$(LANE_RTL))

.PHONY: eco-sources eco-lane-synth

eco-sources:
	OUT_DIR=$(CURDIR)/$(ECO_OUT) $(STAGE) sources $(ECO_SRC)/rtl/lane/rfc_decompressor.sv -- \
	  eco/sources.sh $(ECO_PATCHES) $(ECO_FROZEN) -- eco/sources.sh $(ECO_SRC) $(ECO_PATCHES)

eco-lane-synth: eco-sources
	ABC_PERIOD=1000 RTL_FILES="$(ECO_LANE_RTL)" STAGE_SETTINGS="DESIGN|ABC_PERIOD|RTL_FILES" \
	DESIGN=$(LANE) OUT_DIR=$(CURDIR)/$(ECO_LANE_OUT) $(STAGE) synth $(ECO_LANE_OUT)/synth.v -- \
	  flow/lane/synth.tcl flow/common/platform.tcl $(ECO_LANE_RTL) -- yosys -c flow/lane/synth.tcl
