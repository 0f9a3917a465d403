#==============================================================================
# Makefile
# Synthesis and layout of every level, stage by stage
#==============================================================================

include tools/tools.mk

SHELL := /bin/bash
.DEFAULT_GOAL := all
.NOTPARALLEL:

BUILD  := build
LEVELS := rast_lane rast_top

# Levels whose layout scripts exist
LAYOUT_LEVELS := $(patsubst flow/%/floorplan.tcl,%,$(wildcard flow/*/floorplan.tcl))

# The lane is a hard macro of the top
SYNTH_BLACKBOX_rast_lane :=
SYNTH_BLACKBOX_rast_top  := rast_lane

#------------------------------------------------------------------------------
# Stage runner
#------------------------------------------------------------------------------

# A stage runs when the content of its inputs, its command or the tool's
# version changed since its last good run, or when an output is missing.
# Dates do not count.
#   $(call stage,LEVEL,STAGE,INPUT FILES,OUTPUT FILES,COMMAND,VERSION)
define stage
	@mkdir -p $(BUILD)/$(1)
	@sum=$$( { sha256sum $(3) && echo '$(5)' '$(6)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	stamp=$(BUILD)/$(1)/$(2).sum; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(4) >/dev/null 2>&1; then \
	    echo "$(1) $(2): up to date"; \
	else \
	    echo "$(1) $(2): running"; \
	    rm -f $$stamp; \
	    if LEVEL=$(1) $(5) > $(BUILD)/$(1)/$(2).log 2>&1; then \
	        echo $$sum > $$stamp; \
	    else \
	        tail -n 30 $(BUILD)/$(1)/$(2).log; \
	        echo "$(1) $(2): failed, see $(BUILD)/$(1)/$(2).log"; \
	        exit 1; \
	    fi; \
	fi
endef

rtl_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("designs/$(1).json"))["files"]))')

#------------------------------------------------------------------------------
# Synthesis
#------------------------------------------------------------------------------

.PHONY: synth $(LEVELS:%=synth-%)

synth: $(LEVELS:%=synth-%)

$(LEVELS:%=synth-%): synth-%:
	$(call stage,$*,synth,$(call rtl_files,$*) designs/$*.json tools/synth.tcl constraints/$*.func.sdc,$(BUILD)/$*/synth/$*.v,\
	  $(SYNTH_RUN) top $* out $(BUILD)/$*/synth sdc constraints/$*.func.sdc files "$(call rtl_files,$*)" blackbox "$(SYNTH_BLACKBOX_$*)",$(SYNTH_VERSION))

#------------------------------------------------------------------------------
# Layout
#------------------------------------------------------------------------------

# Stages in order, with the script of each under flow/LEVEL/
FLOORPLAN_STAGES := 1_floorplan 2_scan 3_pdn
PLACE_STAGES     := 4_gplace 5_stitch 6_place
STAGES           := $(FLOORPLAN_STAGES) $(PLACE_STAGES)

script_1_floorplan := floorplan
script_2_scan      := scan_swap
script_3_pdn       := pdn
script_4_gplace    := place
script_5_stitch    := stitch
script_6_place     := detail

# Files that every layout stage of a level reads: the common scripts, and
# the level's own files that are not stage scripts, such as its settings
LEVEL_SCRIPTS = $(foreach stage,$(STAGES),flow/$(1)/$(script_$(stage)).tcl) flow/$(1)/views.tcl
LAYOUT_COMMON = flow/common.tcl flow/scan.tcl scripts/utilization.tcl constraints/$(1).func.sdc \
                tools/hooks/stage_checks.tcl \
                $(filter-out $(LEVEL_SCRIPTS),$(sort $(wildcard flow/$(1)/*.tcl)))

# Hardened levels placed inside a level, and the views that it reads of them
HARD_MACROS_rast_lane :=
HARD_MACROS_rast_top  := rast_lane
VIEW_CORNERS          := ss tt ff
VIEW_FILES = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(VIEW_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib) \
             $(BUILD)/$(1)/views/$(1)_power.txt

# The input of each stage: the netlist and the views of its hard macros for
# the first, else the sum of the stage before, which changes only when that
# stage ran on new inputs.
stage_input_1_floorplan = $(BUILD)/$(1)/synth/$(1).v $(foreach macro,$(HARD_MACROS_$(1)),$(call VIEW_FILES,$(macro)))
stage_input_2_scan      = $(BUILD)/$(1)/1_floorplan.sum
stage_input_3_pdn       = $(BUILD)/$(1)/2_scan.sum
stage_input_4_gplace    = $(BUILD)/$(1)/3_pdn.sum
stage_input_5_stitch    = $(BUILD)/$(1)/4_gplace.sum
stage_input_6_place     = $(BUILD)/$(1)/5_stitch.sum

stage_before_1_floorplan = synth-$(1) $(HARD_MACROS_$(1):%=views-%)
stage_before_2_scan      = 1_floorplan-$(1)
stage_before_3_pdn       = 2_scan-$(1)
stage_before_4_gplace    = 3_pdn-$(1)
stage_before_5_stitch    = 4_gplace-$(1)
stage_before_6_place     = 5_stitch-$(1)

define layout_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(call stage_before_$(2),$(1))
	$$(call stage,$(1),$(2),$$(call LAYOUT_COMMON,$(1)) flow/$(1)/$(script_$(2)).tcl $$(call stage_input_$(2),$(1)),\
	  $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def,\
	  $$(LAYOUT_STAGE_RUN) flow/$(1)/$(script_$(2)).tcl,$$(LAYOUT_VERSION))
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(level),$(stage)))))

.PHONY: floorplan place $(LAYOUT_LEVELS:%=floorplan-%) $(LAYOUT_LEVELS:%=place-%)

floorplan: $(LAYOUT_LEVELS:%=floorplan-%)
place: $(LAYOUT_LEVELS:%=place-%)

$(LAYOUT_LEVELS:%=floorplan-%): floorplan-%: 3_pdn-%
$(LAYOUT_LEVELS:%=place-%): place-%: 6_place-%

#------------------------------------------------------------------------------
# Views of hardened levels
#------------------------------------------------------------------------------

# Timing views at each corner and the abstract, from the level's last stage,
# one corner a session
VIEW_STAGE   := 6_place
VIEW_LEVELS  := $(patsubst flow/%/views.tcl,%,$(wildcard flow/*/views.tcl))

define view_corner
.PHONY: views_$(2)-$(1)
views_$(2)-$(1): $(VIEW_STAGE)-$(1)
	$$(call stage,$(1),views_$(2),$$(call LAYOUT_COMMON,$(1)) flow/$(1)/views.tcl $(BUILD)/$(1)/$(VIEW_STAGE).sum,\
	  $(BUILD)/$(1)/views/$(1)_$(2).lib,\
	  CORNER=$(2) STAGE=$(VIEW_STAGE) $$(LAYOUT_RUN) flow/$(1)/views.tcl,$$(LAYOUT_VERSION))
endef

$(foreach level,$(VIEW_LEVELS),$(foreach corner,$(VIEW_CORNERS),$(eval $(call view_corner,$(level),$(corner)))))

.PHONY: $(VIEW_LEVELS:%=views-%)
$(VIEW_LEVELS:%=views-%): views-%: $(foreach corner,$(VIEW_CORNERS),views_$(corner)-%)

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

.PHONY: check-floorplan $(LAYOUT_LEVELS:%=check-floorplan-%) $(LAYOUT_LEVELS:%=early-%)

check-floorplan: $(LAYOUT_LEVELS:%=check-floorplan-%)

$(LAYOUT_LEVELS:%=check-floorplan-%): check-floorplan-%: place-%
	LEVEL=$* $(LAYOUT_RUN) scripts/floorplan_check.tcl

# Constraints and taps on the placed level
$(LAYOUT_LEVELS:%=early-%): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/6_place.def

#------------------------------------------------------------------------------
# All results
#------------------------------------------------------------------------------

.PHONY: all clean

all: synth place check-floorplan

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%)
