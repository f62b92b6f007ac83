# HAND-OFF
# The views of each level for chip integration, one folder under build/handoff for each
# database folder, named after it (build/rfc_top gives build/handoff/rfc_top). A folder's
# name gives its level, and a top takes the lane views of the rfc_lane folder beside it.
# The ECO's databases join with HANDOFF_DATABASES += build/eco/rfc_lane build/eco/rfc_top.

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export FLOW_DIR ?= $(CURDIR)/flow
STAGE ?= flow/stage.sh

HANDOFF_DATABASES ?= build/rfc_lane build/rfc_top
HANDOFF_OUT ?= build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_OPENROAD := openroad -threads $(HANDOFF_THREADS) -no_init -exit
HANDOFF_CORNERS := ss ff tt
HANDOFF_SCRIPTS := flow/top/abstract.tcl flow/top/setup.tcl flow/common/platform.tcl \
  flow/common/open.tcl flow/common/checks.tcl /opt/signoff/sdc.tcl

HANDOFF_UNKNOWN := $(filter-out %/rfc_lane %/rfc_top,$(HANDOFF_DATABASES))
ifneq ($(HANDOFF_UNKNOWN),)
$(error HANDOFF_DATABASES: $(HANDOFF_UNKNOWN) is named after no level)
endif

# STAGES
# $(1) database folder, $(2) hand-off folder; then the stage's name, output, inputs and command
handoff_run = DESIGN=$(notdir $(1)) OUT_DIR=$(CURDIR)/$(2) $(STAGE)

# $(1) database folder, $(2) hand-off folder, $(3) stage, $(4) source, $(5) view
handoff_copy = $(call handoff_run,$(1),$(2)) $(3) $(2)/$(5) -- $(4) -- cp $(4) $(2)/$(5)

# The top's runs read the lane's LEF and, at their corner, the lane's Liberty
handoff_top_env = THREADS=$(HANDOFF_THREADS) DATABASE=$(CURDIR)/$(1)/final.odb \
  SPEF=$(CURDIR)/$(1)/final.spef SDC=$(CURDIR)/constraints/rfc_top_func.sdc \
  TOP_LANE_LEF=$(CURDIR)/$(3)/rfc_lane.lef TOP_LANE_LIB_SS=$(CURDIR)/$(3)/rfc_lane_ss.lib \
  TOP_LANE_LIB_FF=$(CURDIR)/$(3)/rfc_lane_ff.lib TOP_LANE_LIB_TT=$(CURDIR)/$(3)/rfc_lane_tt.lib

# MANIFEST
# Size and sha256 of every view, with notes on how they were made. The notes go inside
# single quotes, so they hold no apostrophe.
HANDOFF_NOTES := \
  "The kit has one extraction rules file (rcx_patterns.rules), so the one SPEF serves SS, FF and TT." \
  "The Liberty views model the functional mode, from the func SDC without its driving cell, one corner a run." \
  "The folders logs, stamps and reports hold the records of the stages that made the views."
HANDOFF_NOTES_rfc_lane := $(HANDOFF_NOTES) \
  "The register arrivals come from the final stage, with the driving cell of the SDC on clk; the line of the port loads gives the arrival at the cells behind the pin."
HANDOFF_NOTES_rfc_top := $(HANDOFF_NOTES) \
  "The register arrivals are those of the band registers, from an ideal edge at the clock pins, as in the Liberty views." \
  "The netlist and SPEF hold the lanes as rfc_lane instances, whose own netlist and SPEF are in the rfc_lane folder; the GDS includes the lanes."

# $(1) database folder, $(2) hand-off folder, $(3) views, each as view=source:stage
define handoff_manifest
$(call handoff_run,$(1),$(2)) manifest $(2)/manifest.txt -- $(addprefix $(2)/,$(foreach view,$(3),$(firstword $(subst =, ,$(view))))) -- \
  sh -c 'commit=$$(git rev-parse HEAD)$$(git diff --quiet HEAD || echo ", with uncommitted changes"); cd $(2) && { \
    echo "$(notdir $(1)) views from $(1), sources of commit $$commit"; \
    echo; \
    printf "%-24s %11s  %-64s  %s\n" view bytes sha256 "made from, by stage"; \
    for entry in $(3); do \
      view=$${entry%%=*}; \
      source=$${entry#*=}; \
      how="stage $${source##*:}"; \
      [ "$${source##*:}" = source ] && how="as committed"; \
      printf "%-24s %11s  %s  %s, %s\n" $$view $$(stat -c %s $$view) $$(sha256sum $$view | cut -d" " -f1) $${source%:*} "$$how"; \
    done; \
    echo; \
    printf "%s\n" $(HANDOFF_NOTES_$(notdir $(1))); \
  } > manifest.txt.partial && mv manifest.txt.partial manifest.txt'
endef

# Each view with the file it was made from and the stage that made that file
# $(1) database folder, $(2) level
HANDOFF_COMMON = $(2).gds=$(1)/final.gds:final $(2).v=$(1)/final.v:final $(2).spef=$(1)/final.spef:final \
  $(2)_func.sdc=constraints/$(2)_func.sdc:source $(2)_shift.sdc=constraints/$(2)_shift.sdc:source
HANDOFF_VIEWS_rfc_lane = $(call HANDOFF_COMMON,$(1),rfc_lane) rfc_lane.lef=$(1)/rfc_lane.lef:final \
  $(foreach corner,$(HANDOFF_CORNERS),rfc_lane_$(corner).lib=$(1)/rfc_lane_$(corner).lib:abstract_$(corner)) \
  rfc_lane_arrivals.txt=$(1)/reports/final.arrivals.txt:final
HANDOFF_VIEWS_rfc_top = $(call HANDOFF_COMMON,$(1),rfc_top) rfc_top.lef=$(1)/final.odb:handoff_lef \
  $(foreach corner,$(HANDOFF_CORNERS),rfc_top_$(corner).lib=$(1)/final.odb:handoff_liberty_$(corner)) \
  rfc_top_arrivals.txt=$(1)/final.odb:handoff_liberty

# Layout, netlist, parasitics and constraints come as they are for both levels.
# $(1) database folder, $(2) hand-off folder, $(3) level
define handoff_common
$(call handoff_copy,$(1),$(2),gds,$(1)/final.gds,$(3).gds)
$(call handoff_copy,$(1),$(2),netlist,$(1)/final.v,$(3).v)
$(call handoff_copy,$(1),$(2),spef,$(1)/final.spef,$(3).spef)
$(call handoff_copy,$(1),$(2),sdc_func,constraints/$(3)_func.sdc,$(3)_func.sdc)
$(call handoff_copy,$(1),$(2),sdc_shift,constraints/$(3)_shift.sdc,$(3)_shift.sdc)
endef

# LANE
# The lane's final stage already writes its abstract, timing views and register arrivals
define handoff_rfc_lane
$(call handoff_common,$(1),$(2),rfc_lane)
$(call handoff_copy,$(1),$(2),lef,$(1)/rfc_lane.lef,rfc_lane.lef)
$(call handoff_copy,$(1),$(2),liberty_ss,$(1)/rfc_lane_ss.lib,rfc_lane_ss.lib)
$(call handoff_copy,$(1),$(2),liberty_ff,$(1)/rfc_lane_ff.lib,rfc_lane_ff.lib)
$(call handoff_copy,$(1),$(2),liberty_tt,$(1)/rfc_lane_tt.lib,rfc_lane_tt.lib)
$(call handoff_copy,$(1),$(2),arrivals,$(1)/reports/final.arrivals.txt,rfc_lane_arrivals.txt)
$(call handoff_manifest,$(1),$(2),$(call HANDOFF_VIEWS_rfc_lane,$(1)))

endef

# TOP
# The abstract and one timing model a corner, each in a run of its own
define handoff_rfc_top
$(call handoff_common,$(1),$(2),rfc_top)
VIEW=lef STAGE_SETTINGS="DESIGN|VIEW" $(call handoff_top_env,$(1),$(2),$(dir $(1))rfc_lane) \
  $(call handoff_run,$(1),$(2)) lef $(2)/rfc_top.lef -- $(HANDOFF_SCRIPTS) $(dir $(1))rfc_lane/rfc_lane.lef \
  $(1)/final.odb -- $(HANDOFF_OPENROAD) flow/top/abstract.tcl
for corner in $(HANDOFF_CORNERS); do \
  VIEW=liberty CORNER=$$corner STAGE_SETTINGS="DESIGN|VIEW|CORNER" \
    $(call handoff_top_env,$(1),$(2),$(dir $(1))rfc_lane) $(call handoff_run,$(1),$(2)) liberty_$$corner \
    $(2)/rfc_top_$$corner.lib -- $(HANDOFF_SCRIPTS) constraints/rfc_top_func.sdc \
    $(dir $(1))rfc_lane/rfc_lane.lef $(dir $(1))rfc_lane/rfc_lane_$$corner.lib $(1)/final.odb $(1)/final.spef -- \
    $(HANDOFF_OPENROAD) flow/top/abstract.tcl || exit 1; \
done
$(call handoff_run,$(1),$(2)) arrivals $(2)/rfc_top_arrivals.txt -- \
  $(foreach corner,$(HANDOFF_CORNERS),$(2)/reports/arrivals_$(corner).txt) -- \
  sh -c 'cat $(foreach corner,$(HANDOFF_CORNERS),$(2)/reports/arrivals_$(corner).txt) > $(2)/rfc_top_arrivals.txt'
$(call handoff_manifest,$(1),$(2),$(call HANDOFF_VIEWS_rfc_top,$(1)))

endef

.PHONY: handoff
handoff:
	$(foreach folder,$(HANDOFF_DATABASES),$(call handoff_$(notdir $(folder)),$(folder),$(HANDOFF_OUT)/$(patsubst build/%,%,$(folder))))
