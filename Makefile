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

# Stages in order, with the script of each under flow/LEVEL/. A level has
# the stages whose scripts it has.
FLOORPLAN_STAGES := 1_floorplan 2_scan 3_pdn
PLACE_STAGES     := 4_gplace 5_stitch 6_place
ROUTE_STAGES     := 7_cts 8_groute 9_route 10_final
STAGES           := $(FLOORPLAN_STAGES) $(PLACE_STAGES) $(ROUTE_STAGES)

script_1_floorplan := floorplan
script_2_scan      := scan_swap
script_3_pdn       := pdn
script_4_gplace    := place
script_5_stitch    := stitch
script_6_place     := detail
script_7_cts       := cts
script_8_groute    := groute
script_9_route     := route
script_10_final    := final

# Files that every layout stage of a level reads: the common scripts, and
# the level's own files that are not stage scripts, such as its settings
LEVEL_SCRIPTS = $(foreach stage,$(STAGES),flow/$(1)/$(script_$(stage)).tcl) flow/$(1)/views.tcl flow/$(1)/timing.tcl
LAYOUT_COMMON = flow/common.tcl flow/scan.tcl flow/spares.tcl scripts/utilization.tcl constraints/$(1).func.sdc \
                tools/hooks/stage_checks.tcl $(FLOW_LAYOUT_HOOK) \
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
stage_input_7_cts       = $(BUILD)/$(1)/6_place.sum
stage_input_8_groute    = $(BUILD)/$(1)/7_cts.sum
stage_input_9_route     = $(BUILD)/$(1)/8_groute.sum
stage_input_10_final    = $(BUILD)/$(1)/9_route.sum

stage_before_1_floorplan = synth-$(1) $(HARD_MACROS_$(1):%=views-%)
stage_before_2_scan      = 1_floorplan-$(1)
stage_before_3_pdn       = 2_scan-$(1)
stage_before_4_gplace    = 3_pdn-$(1)
stage_before_5_stitch    = 4_gplace-$(1)
stage_before_6_place     = 5_stitch-$(1)
stage_before_7_cts       = 6_place-$(1)
stage_before_8_groute    = 7_cts-$(1)
stage_before_9_route     = 8_groute-$(1)
stage_before_10_final    = 9_route-$(1)

# Files that a stage writes besides its database and DEF: the hand-off
# netlist, DEF and parasitics of the final layout
stage_output_10_final = $(BUILD)/$(1)/final/$(1).def $(BUILD)/$(1)/final/$(1).v $(BUILD)/$(1)/final/$(1).spef

define layout_stage
.PHONY: $(2)-$(1)
$(2)-$(1): $(call stage_before_$(2),$(1))
	$$(call stage,$(1),$(2),$$(call LAYOUT_COMMON,$(1)) flow/$(1)/$(script_$(2)).tcl $$(call stage_input_$(2),$(1)),\
	  $(BUILD)/$(1)/$(2).odb $(BUILD)/$(1)/$(2).def $(call stage_output_$(2),$(1)),\
	  $$(LAYOUT_STAGE_RUN) flow/$(1)/$(script_$(2)).tcl,$$(LAYOUT_VERSION))
endef

$(foreach level,$(LAYOUT_LEVELS),$(foreach stage,$(STAGES),\
  $(if $(wildcard flow/$(level)/$(script_$(stage)).tcl),$(eval $(call layout_stage,$(level),$(stage))))))

# Levels that have each group of stages
ROUTE_LEVELS := $(patsubst flow/%/route.tcl,%,$(wildcard flow/*/route.tcl))
FINAL_LEVELS := $(patsubst flow/%/final.tcl,%,$(wildcard flow/*/final.tcl))

.PHONY: floorplan place route final $(LAYOUT_LEVELS:%=floorplan-%) $(LAYOUT_LEVELS:%=place-%) \
        $(ROUTE_LEVELS:%=route-%) $(FINAL_LEVELS:%=final-%)

floorplan: $(LAYOUT_LEVELS:%=floorplan-%)
place: $(LAYOUT_LEVELS:%=place-%)
route: $(ROUTE_LEVELS:%=route-%)
final: $(FINAL_LEVELS:%=final-%)

$(LAYOUT_LEVELS:%=floorplan-%): floorplan-%: 3_pdn-%
$(LAYOUT_LEVELS:%=place-%): place-%: 6_place-%
$(ROUTE_LEVELS:%=route-%): route-%: 9_route-%
$(FINAL_LEVELS:%=final-%): final-%: 10_final-% gds-%

# GDS of the final layout: the DEF streamed with the kit's cell layouts by
# KLayout, outside the layout tool
GDS_MERGE       := $(PYTHON) scripts/gds_merge.py
KLAYOUT_VERSION := $(shell $(PYTHON) -c 'import klayout; print(klayout.__version__)' 2>/dev/null)

# The top's GDS takes in the lane's, so it follows the lane's merge and is
# made again when the lane's layout changes.
GDS_INPUTS_rast_top := $(BUILD)/rast_lane/final/rast_lane.gds

.PHONY: $(FINAL_LEVELS:%=gds-%)

$(FINAL_LEVELS:%=gds-%): gds-%: 10_final-%
	$(call stage,$*,gds,scripts/gds_merge.py $(BUILD)/$*/10_final.sum $(GDS_INPUTS_$*),$(BUILD)/$*/final/$*.gds,\
	  $(GDS_MERGE),$(KLAYOUT_VERSION))

gds-rast_top: gds-rast_lane

# Timing of the final layout in each mode, at SS and FF, on extracted
# parasitics and with the committed constraints as sign-off reads them
TIMING_MODES  := func shift
TIMING_LEVELS := $(patsubst flow/%/timing.tcl,%,$(wildcard flow/*/timing.tcl))

define timing_mode
.PHONY: timing_$(2)-$(1)
timing_$(2)-$(1): 10_final-$(1)
	$$(call stage,$(1),timing_$(2),$$(call LAYOUT_COMMON,$(1)) flow/$(1)/timing.tcl constraints/$(1).$(2).sdc $(BUILD)/$(1)/10_final.sum $$(FLOW_TIMING_HOOK),\
	  $(BUILD)/$(1)/timing/$(2).summary.rpt,\
	  MODE=$(2) $$(LAYOUT_RUN) flow/$(1)/timing.tcl,$$(LAYOUT_VERSION))
endef

$(foreach level,$(TIMING_LEVELS),$(foreach mode,$(TIMING_MODES),$(eval $(call timing_mode,$(level),$(mode)))))

.PHONY: timing $(TIMING_LEVELS:%=timing-%)

timing: $(TIMING_LEVELS:%=timing-%)

$(TIMING_LEVELS:%=timing-%): timing-%: $(foreach mode,$(TIMING_MODES),timing_$(mode)-%)

# Pictures of the placed levels for the documents, drawn by OpenROAD from
# the DEF without a display
IMAGE_RUN := QT_QPA_PLATFORM=offscreen openroad -no_init -exit

.PHONY: images $(LAYOUT_LEVELS:%=image-%) $(FINAL_LEVELS:%=image_routed-%)

images: $(LAYOUT_LEVELS:%=image-%) $(FINAL_LEVELS:%=image_routed-%)

$(LAYOUT_LEVELS:%=image-%): image-%: place-%
	LEVEL=$* STATE=placed $(IMAGE_RUN) scripts/layout_image.tcl

$(FINAL_LEVELS:%=image_routed-%): image_routed-%: final-%
	LEVEL=$* STATE=routed $(IMAGE_RUN) scripts/layout_image.tcl

# Spare-cell groups of each routed level, with a circle of the distance
# limit of the specification's section 14 around each
SPARE_IMAGE_rast_lane := --limit 15 --scale 8
SPARE_IMAGE_rast_top  := --limit 25 --scale 3 --lef $(BUILD)/rast_lane/views/rast_lane.lef \
                         --lef $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef

.PHONY: $(FINAL_LEVELS:%=image_spares-%)
images: $(FINAL_LEVELS:%=image_spares-%)

$(FINAL_LEVELS:%=image_spares-%): image_spares-%: final-%
	$(PYTHON) scripts/spare_map.py $(BUILD)/$*/final/$*.def doc/images/$*_spares.png $(SPARE_IMAGE_$*)

#------------------------------------------------------------------------------
# Views of hardened levels
#------------------------------------------------------------------------------

# Timing views at each corner and the abstract, from the level's last stage,
# one corner a session
VIEW_STAGE   := 10_final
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
# TRI_CULL wrap
#------------------------------------------------------------------------------

# The wrap of TRI_CULL from 0xFFFFFFFF and the carry between its halves,
# from start values that this bench forces inside the design. The sign-off
# command's mutants rebuild the design without its hierarchy, so the bench
# runs here and not as an extra bench of the sign-off configuration.
CULL_WRAP := $(BUILD)/sim/cull_wrap

.PHONY: cull-wrap

cull-wrap:
	@mkdir -p $(CULL_WRAP)
	@$(call sim_build,rast_cull_wrap_tb,$(CULL_WRAP)/obj) $(call rtl_files,rast_top) \
	    sim/fakeregfile_128x64.v sim/asap7_cells.v tb/rast_cull_wrap_tb.sv > $(CULL_WRAP)/build.log 2>&1 || \
	    { tail -n 30 $(CULL_WRAP)/build.log; echo "cull wrap: build failed, see $(CULL_WRAP)/build.log"; exit 1; }
	@if $(CULL_WRAP)/obj/bench +test=wrap $(BENCH_PERIOD) < /dev/null > $(CULL_WRAP)/wrap.log 2>&1 && \
	    grep -qx 'BENCH PASS' $(CULL_WRAP)/wrap.log && ! grep -q 'BENCH FAIL\|%Error' $(CULL_WRAP)/wrap.log; then \
	    echo "cull wrap: pass"; \
	else \
	    tail -n 20 $(CULL_WRAP)/wrap.log; echo "cull wrap: FAIL, see $(CULL_WRAP)/wrap.log"; exit 1; \
	fi

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

.PHONY: check-floorplan $(LAYOUT_LEVELS:%=check-floorplan-%) $(LAYOUT_LEVELS:%=early-%)

check-floorplan: $(LAYOUT_LEVELS:%=check-floorplan-%)

# The chains are ordered again after the tree, so the check reads the
# final database too.
$(LAYOUT_LEVELS:%=check-floorplan-%): check-floorplan-%: place-% final-%
	LEVEL=$* $(LAYOUT_RUN) scripts/floorplan_check.tcl
	LEVEL=$* CHECK_DESIGN=$(BUILD)/$*/10_final.odb $(LAYOUT_RUN) scripts/floorplan_check.tcl

# Constraints and taps on the placed level
$(LAYOUT_LEVELS:%=early-%): early-%: place-%
	$(SIGNOFF) run signoff/$*.toml --early $(BUILD)/$*/6_place.def --out $(BUILD)/signoff/$*.early

#------------------------------------------------------------------------------
# All results
#------------------------------------------------------------------------------

.PHONY: all clean

# Every result: both levels to GDS, their timing and pictures, the project's
# own checks, the floorplan checks and the hand-off views
all: synth place final timing images own-checks check-floorplan handoff

clean:
	rm -rf $(LEVELS:%=$(BUILD)/%) $(HANDOFF) $(HANDOFF_WORK)

#------------------------------------------------------------------------------
# Sign-off
#------------------------------------------------------------------------------

# Both levels to GDS, the sign-off command's whole run on each, lane first,
# since the top's run reads the lane's, and every own check. A failed step
# does not stop the rest, and the summary judges them all against the
# pending list. An own check may stand there as own:TARGET.
SIGNOFF_STEPS   := $(BUILD)/signoff/steps
SIGNOFF_CONFIGS := $(LEVELS)
OWN_STEPS       := four-state scan-shift gating-share vt-share power flat-timing cull-wrap \
                   $(LAYOUT_LEVELS:%=check-floorplan-%) $(LAYOUT_LEVELS:%=spare-check-%)

.PHONY: signoff

signoff: synth final timing images
	@rm -rf $(SIGNOFF_STEPS)
	@mkdir -p $(SIGNOFF_STEPS)
	@for level in $(SIGNOFF_CONFIGS); do \
	    echo "signoff: $$level"; \
	    $(SIGNOFF) run signoff/$$level.toml -j 8 --out $(BUILD)/signoff/$$level \
	        > $(SIGNOFF_STEPS)/signoff-$$level.log 2>&1; \
	    echo $$? > $(SIGNOFF_STEPS)/signoff-$$level.status; \
	    cp $(BUILD)/signoff/$$level/report.json $(SIGNOFF_STEPS)/report-$$level.json 2>/dev/null; \
	    tail -n 1 $(SIGNOFF_STEPS)/signoff-$$level.log; \
	done
	@for step in $(OWN_STEPS); do \
	    echo "own check: $$step"; \
	    $(MAKE) --no-print-directory $$step > $(SIGNOFF_STEPS)/$$step.log 2>&1; \
	    echo $$? > $(SIGNOFF_STEPS)/$$step.status; \
	done
	@$(PYTHON) scripts/signoff_summary.py --steps $(SIGNOFF_STEPS) --pending signoff/pending \
	    $(SIGNOFF_CONFIGS:%=--level %) $(OWN_STEPS:%=--own %)

#------------------------------------------------------------------------------
# Hand-off
#------------------------------------------------------------------------------

# The views that chip integration receives, built from the final databases
# into one folder, each step with its log and sum in a folder beside it.
HANDOFF      := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_SDC_CORNERS := ss ff

HANDOFF_TOP_DB    := $(BUILD)/rast_top/10_final.odb
HANDOFF_TOP_FINAL := $(BUILD)/rast_top/final/rast_top
HANDOFF_TOP_READY := final-rast_top

# Database and final files of each level, for the rules that serve both
HANDOFF_DB_rast_lane    := $(BUILD)/rast_lane/10_final.odb
HANDOFF_DB_rast_top     := $(HANDOFF_TOP_DB)
HANDOFF_FINAL_rast_lane := $(BUILD)/rast_lane/final/rast_lane
HANDOFF_FINAL_rast_top  := $(HANDOFF_TOP_FINAL)
HANDOFF_READY_rast_lane := 10_final-rast_lane
HANDOFF_READY_rast_top  := $(HANDOFF_TOP_READY)

#   $(call handoff_step,NAME,INPUT FILES,OUTPUT FILES,COMMAND,VERSION)
define handoff_step
	@mkdir -p $(HANDOFF_WORK) $(HANDOFF)
	@sum=$$( { sha256sum $(2) && echo '$(4)' '$(5)'; } | sha256sum | cut -c1-64 ) || exit 1; \
	stamp=$(HANDOFF_WORK)/$(1).sum; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$sum" ] && ls $(3) >/dev/null 2>&1; then \
	    echo "handoff $(1): up to date"; \
	else \
	    echo "handoff $(1): running"; \
	    rm -f $$stamp; \
	    if $(4) > $(HANDOFF_WORK)/$(1).log 2>&1; then \
	        echo $$sum > $$stamp; \
	    else \
	        tail -n 30 $(HANDOFF_WORK)/$(1).log; \
	        echo "handoff $(1): failed, see $(HANDOFF_WORK)/$(1).log"; \
	        exit 1; \
	    fi; \
	fi
endef

# Each group of views has its scripts, its make rules and its probes in
# handoff/: a rule handoff-NAME that builds the views and handoff-check-NAME
# that checks them.
include $(sort $(wildcard handoff/*.mk))

.PHONY: handoff handoff-views handoff-checks handoff-copies handoff-equivalence handoff-manifest

handoff: handoff-views handoff-checks handoff-manifest

handoff-views: handoff-copies handoff-abstract handoff-liberty handoff-sdc handoff-scan

handoff-checks: handoff-check-abstract handoff-check-abstract-release handoff-check-liberty \
                handoff-check-sdc handoff-check-scan handoff-equivalence

# Each check of the views run on bad views, which it must fail
.PHONY: handoff-probes
handoff-probes: handoff-probe-abstract handoff-probe-abstract-release handoff-probe-scan \
                handoff-probe-liberty handoff-probe-sdc handoff-probe-equivalence

# GDS, netlists and parasitics of both levels as their last stage wrote
# them, the top's DEF, and the lane's abstract as the top read it
handoff-copies: final views-rast_lane $(HANDOFF_TOP_READY)
	@mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/netlist $(HANDOFF)/spef $(HANDOFF)/def
	@for final in $(HANDOFF_FINAL_rast_lane) $(HANDOFF_FINAL_rast_top); do \
	    cp $$final.gds  $(HANDOFF)/gds/; \
	    cp $$final.v    $(HANDOFF)/netlist/; \
	    cp $$final.spef $(HANDOFF)/spef/; \
	done
	@cp $(HANDOFF_TOP_FINAL).def $(HANDOFF)/def/
	@cp $(BUILD)/rast_lane/views/rast_lane.lef $(HANDOFF)/lef/
	@echo "handoff copies: GDS, netlists and parasitics of $(LEVELS), top DEF, lane abstract"

# Equivalence of the routed netlists with the RTL, scan held off
.PHONY: $(LAYOUT_LEVELS:%=equivalence_final-%)

equivalence_final-rast_lane: final-rast_lane
	$(call equiv_check,rast_lane,10_final,,$(EQUIV_SCAN_OUTPUTS))

equivalence_final-rast_top: $(HANDOFF_TOP_READY)
	$(call equiv_check,rast_top,10_final,rast_lane,$(EQUIV_SCAN_OUTPUTS))

handoff-equivalence: $(LAYOUT_LEVELS:%=equivalence_final-%)

# Checksums of every view and the commit that they were built from
handoff-manifest: handoff-views
	$(PYTHON) handoff/manifest.py --folder $(HANDOFF) --out $(HANDOFF)/MANIFEST.txt

#------------------------------------------------------------------------------
# Verification
#------------------------------------------------------------------------------

.PHONY: model-test cases-check bench bench-four-state

model-test:
	$(PYTHON) model/test_model.py

# The vectors are committed with their generator, so a new run must give the
# same files, none more and none fewer.
cases-check:
	$(PYTHON) model/gen_cases.py
	git diff --exit-code --stat -- tests/cases
	@changed=$$(git status --porcelain --untracked-files=all -- tests/cases); \
	if [ -n "$$changed" ]; then \
	    echo "$$changed"; \
	    echo "tests/cases differs from what model/gen_cases.py writes"; \
	    exit 1; \
	fi

# The top's released pin table is committed with its generator, so the
# generator must give the same table from release 1.1's abstract.
.PHONY: pin-tables
pin-tables:
	@mkdir -p $(BUILD)/pin_tables
	$(PYTHON) scripts/pin_table.py handoff/release_1_1/rast_top.lef $(BUILD)/pin_tables/pins_release_1_1.txt --release 1.1
	diff flow/rast_top/pins_release_1_1.txt $(BUILD)/pin_tables/pins_release_1_1.txt

# The top's bench with the simulation models of the SRAM and the clock gate
TOP_DESIGN  := rast_top

bench_field  = $(shell $(PYTHON) -c 'import json; design = json.load(open("designs/$(TOP_DESIGN).json")); print($(1))')
BENCH_TOP    = $(call bench_field,design["bench"]["top"])
BENCH_FILES  = $(call rtl_files,$(TOP_DESIGN)) sim/fakeregfile_128x64.v sim/asap7_cells.v \
               $(call bench_field," ".join(design["bench"]["files"]))
BENCH_PERIOD = +period_ns=$(call bench_field,design["clocks"][0]["period_ns"])
SIM_DIR     := $(BUILD)/sim

# Each entry of the bench's plusargs is one run, with the core clock period
# added last. A run passes when it exits cleanly and prints BENCH PASS, and
# neither BENCH FAIL nor an error.
#   $(call bench_runs,COMMAND,LOG FOLDER)
define bench_runs
	@mkdir -p $(2)
	@$(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/$(TOP_DESIGN).json"))["bench"]["plusargs"]))' \
	    > $(2)/runs.txt
	@passed=0; failed=0; \
	while read -r arguments; do \
	    name=$$(echo $$arguments | tr -d + | tr ' ' ,); \
	    log=$(2)/$$name.log; \
	    if $(1) $$arguments $(BENCH_PERIOD) < /dev/null > $$log 2>&1 && \
	       grep -qx 'BENCH PASS' $$log && ! grep -q 'BENCH FAIL\|%Error' $$log; then \
	        passed=$$((passed + 1)); \
	        echo "pass  $$name"; \
	    else \
	        failed=$$((failed + 1)); \
	        echo "FAIL  $$name, see $$log"; \
	    fi; \
	done < $(2)/runs.txt; \
	echo "$$passed passed, $$failed failed"; \
	[ $$passed -gt 0 ] && [ $$failed -eq 0 ]
endef

# Two-state runs, as at sign-off
bench:
	@mkdir -p $(SIM_DIR)/two_state
	@echo "bench: building"
	@$(call sim_build,$(BENCH_TOP),$(SIM_DIR)/two_state/obj) $(BENCH_FILES) \
	    > $(SIM_DIR)/two_state/build.log 2>&1 || \
	    { tail -n 30 $(SIM_DIR)/two_state/build.log; \
	      echo "bench: build failed, see $(SIM_DIR)/two_state/build.log"; exit 1; }
	$(call bench_runs,$(SIM_DIR)/two_state/obj/bench,$(SIM_DIR)/two_state)

# Four-state runs, in which an unknown that reaches a check fails it
bench-four-state:
	$(call bench_runs,$(call four_state_run,$(BENCH_TOP),$(SIM_DIR)/four_state/cache) $(BENCH_FILES),$(SIM_DIR)/four_state)

# Equivalence of the stitched placement with the RTL
EQUIV_STAGE        := 5_stitch
EQUIV_SCAN_OUTPUTS := scan_out*

.PHONY: $(LAYOUT_LEVELS:%=equivalence-%)

$(LAYOUT_LEVELS:%=equivalence-%): equivalence-%: $(EQUIV_STAGE)-%
	$(call equiv_check,$*,$(EQUIV_STAGE),$(SYNTH_BLACKBOX_$*),$(EQUIV_SCAN_OUTPUTS))

#------------------------------------------------------------------------------
# CI
#------------------------------------------------------------------------------

# Sign-off groups of every landing, by level. Mutants joined once the bench
# passed, coverage at the RTL freeze. Each run has a folder of its own, so
# that a whole run under build/signoff survives them.
CI_CHECKS_rast_lane := lock,design,bench,coverage,mutants
CI_CHECKS_rast_top  := lock,design,bench,coverage,mutants

.PHONY: ci tools-check $(LEVELS:%=ci-signoff-%) $(LEVELS:%=ci-early-%)

ci: tools-check $(LEVELS:%=ci-signoff-%) model-test cull-wrap cases-check pin-tables \
    bench-four-state \
    4_gplace-rast_lane equivalence-rast_lane $(LEVELS:%=ci-early-%) check-floorplan-rast_lane spare-check-rast_lane

tools-check:
	@for tool in $(TOOLS); do \
	    command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done

# Each run empties its folder, so they run one after the other.
$(LEVELS:%=ci-signoff-%): ci-signoff-%:
	$(SIGNOFF) run signoff/$*.toml --only $(CI_CHECKS_$*) -j 8 --out $(BUILD)/signoff-ci/$*

# Constraints and taps before routing: the lane on its placed DEF, and the
# top, which CI does not place, on its synthesized netlist
CI_EARLY_rast_lane := $(BUILD)/rast_lane/6_place.def
CI_EARLY_rast_top  := $(BUILD)/rast_top/synth/rast_top.v

ci-early-rast_lane: place-rast_lane
ci-early-rast_top: synth-rast_top

$(LEVELS:%=ci-early-%): ci-early-%:
	$(SIGNOFF) run signoff/$*.toml --early $(CI_EARLY_$*) -j 8 --out $(BUILD)/signoff-ci/$*.early

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

# Targets of the specification that the sign-off command does not measure,
# each held by a script of its own. A script fails on a miss and when it
# cannot run.
OWN_DIR    := $(BUILD)/own
LANE_FINAL := $(BUILD)/rast_lane/final/rast_lane
TOP_FINAL  := $(BUILD)/rast_top/final/rast_top
TOP_SYNTH  := $(BUILD)/rast_top/synth/rast_top.v

# Until the top is final, its latest placed stage stands in. Its DEF is
# written out as a netlist with the lanes as abstracts, and it has no
# parasitics, so the timing and power checks say that their figures are
# estimates. Its clocks propagate once its tree is built.
TOP_PLACED_STAGES := 5_stitch 6_place 7_cts 8_groute 9_route 10_final
TOP_LATEST_DEF     = $(lastword $(wildcard $(TOP_PLACED_STAGES:%=$(BUILD)/rast_top/%.def)))
TOP_IS_FINAL       = $(and $(wildcard $(TOP_FINAL).v),$(wildcard $(TOP_FINAL).spef))
TOP_NETLIST        = $(if $(TOP_IS_FINAL),$(TOP_FINAL).v,$(OWN_DIR)/rast_top/latest.v)
TOP_SPEF           = $(if $(TOP_IS_FINAL),$(TOP_FINAL).spef)
TOP_STATE          = $(if $(TOP_IS_FINAL),final,$(basename $(notdir $(TOP_LATEST_DEF))))
TOP_CLOCK_TREE     = $(if $(filter final 7_cts 8_groute 9_route 10_final,$(TOP_STATE)),1,0)

.PHONY: own-checks own-top-netlist four-state gating-share vt-share scan-shift \
        scan-shift-rast_lane scan-shift-rast_top flat-timing power

own-checks: four-state gating-share vt-share scan-shift flat-timing power

own-top-netlist:
	@mkdir -p $(OWN_DIR)/rast_top
	@if [ -z "$(TOP_IS_FINAL)" ]; then \
	    [ -n "$(TOP_LATEST_DEF)" ] || { echo "own checks: the top has no placed DEF"; exit 1; }; \
	    echo "own checks: the top's netlist is written from $(TOP_LATEST_DEF)"; \
	    TOP_DEF=$(TOP_LATEST_DEF) TOP_NETLIST=$(TOP_NETLIST) LANE_LEF=$(BUILD)/rast_lane/views/rast_lane.lef \
	        $(CHECK_LAYOUT_RUN) scripts/flat_timing.tcl > $(OWN_DIR)/rast_top/latest.log 2>&1 || \
	        { tail -n 20 $(OWN_DIR)/rast_top/latest.log; exit 1; }; \
	fi

# Control outputs after each reset, from an unknown start. The clock gate
# model of the run keeps a gate closed on an unknown enable, so that only
# the reset can open it.
FOUR_STATE_SOURCES = $(call rtl_files,$(TOP_DESIGN)) sim/fakeregfile_128x64.v \
                     tests/four_state/rast_icg_closed.v tests/four_state/rast_reset_tb.sv

four-state:
	FOUR_STATE_RUN="$(call check_reset_run,rast_reset_tb,$(OWN_DIR)/four_state/cache)" \
	    bash scripts/four_state.sh $(OWN_DIR)/four_state $(FOUR_STATE_SOURCES)

# Clock gating and threshold shares of each level, and of the top with its
# eight lanes
SHARE_ROWS = --row "lane synthesized" $(BUILD)/rast_lane/synth/rast_lane.v \
             --row "lane final" $(LANE_FINAL).v \
             --row "top synthesized" $(TOP_SYNTH) \
             --row "top synthesized, eight lanes" $(TOP_SYNTH) $(BUILD)/rast_lane/synth/rast_lane.v \
             --row "top $(TOP_STATE)" $(TOP_NETLIST) \
             --row "top $(TOP_STATE), eight lanes" $(TOP_NETLIST) $(LANE_FINAL).v

gating-share: own-top-netlist
	$(PYTHON) scripts/gating_share.py $(SHARE_ROWS)

vt-share: own-top-netlist
	$(PYTHON) scripts/vt_share.py $(SHARE_ROWS)

# Scan shift through every chain: the lane alone, and the top's ten chains
# with the lanes in place
scan-shift: scan-shift-rast_lane scan-shift-rast_top

scan-shift-rast_lane:
	SCAN_SHIFT_RUN="$(call check_gate_run,scan_shift_tb,$(abspath $(OWN_DIR))/scan/cache)" \
	    $(PYTHON) scripts/scan_shift.py --netlist $(LANE_FINAL).v --clock clk --out $(OWN_DIR)/scan/rast_lane

scan-shift-rast_top: own-top-netlist
	SCAN_SHIFT_RUN="$(call check_gate_run,scan_shift_tb,$(abspath $(OWN_DIR))/scan/cache)" \
	    $(PYTHON) scripts/scan_shift.py --netlist $(TOP_NETLIST) --block $(LANE_FINAL).v \
	    --model sim/fakeregfile_128x64.v --clock clk --clock pclk --out $(OWN_DIR)/scan/rast_top

# Flat timing of the top with its eight lanes, one corner and mode a session
FLAT_CORNERS := ss ff
FLAT_MODES   := func shift

flat-timing: own-top-netlist
	@mkdir -p $(OWN_DIR)/flat_timing
	@failed=0; \
	for corner in $(FLAT_CORNERS); do \
	    for mode in $(FLAT_MODES); do \
	        log=$(OWN_DIR)/flat_timing/$$corner.$$mode.log; \
	        CORNER=$$corner MODE=$$mode TOP_NETLIST=$(TOP_NETLIST) TOP_SPEF=$(TOP_SPEF) TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
	        LANE_NETLIST=$(LANE_FINAL).v LANE_SPEF=$(LANE_FINAL).spef REPORTS=$(OWN_DIR)/flat_timing \
	            $(CHECK_LAYOUT_RUN) scripts/flat_timing.tcl > $$log 2>&1 || failed=$$((failed + 1)); \
	        grep -A 20 '^corner ' $$log || { tail -n 20 $$log; failed=$$((failed + 1)); }; \
	    done; \
	done; \
	echo "flat timing of the top $(TOP_STATE): $$failed of 4 sessions failed"; \
	[ $$failed -eq 0 ]

# Standard-cell power of the idle, quarter-load and sustained runs, from
# gate-level activity in each run's window
power: own-top-netlist
	POWER_SIM_RUN="$(call check_gate_run,rast_tb,$(abspath $(OWN_DIR))/power/cache)" \
	POWER_ACTIVITY="$(CHECK_ACTIVITY)" POWER_TOOL_RUN="$(CHECK_LAYOUT_RUN)" TOP_CLOCK_TREE=$(TOP_CLOCK_TREE) \
	    $(PYTHON) scripts/power.py --netlist $(TOP_NETLIST) $(if $(TOP_SPEF),--spef $(TOP_SPEF)) \
	    --block $(LANE_FINAL).v --block-spef $(LANE_FINAL).spef \
	    --model sim/fakeregfile_128x64.v --model $(filter %_pkg.sv,$(call rtl_files,$(TOP_DESIGN))) \
	    $(foreach file,$(call bench_field," ".join(design["bench"]["files"])),--bench $(file)) \
	    --plusarg $(BENCH_PERIOD) --out $(OWN_DIR)/power

# Each own check run on bad inputs, which it must fail with its own message.
# The probes run beside whole layout and sign-off runs, so they take four
# threads.
PROBE_DIR := $(OWN_DIR)/probes

.PHONY: probes

probes: CHECK_THREADS := 4
probes:
	FOUR_STATE_RUN="$(call check_reset_run,rast_reset_tb,$(abspath $(PROBE_DIR))/cache/four_state)" \
	SCAN_SHIFT_RUN="$(call check_gate_run,scan_shift_tb,$(abspath $(PROBE_DIR))/cache/scan)" \
	POWER_SIM_RUN="$(call check_gate_run,rast_tb,$(abspath $(PROBE_DIR))/cache/power)" \
	POWER_ACTIVITY="$(CHECK_ACTIVITY)" CHECK_LAYOUT_RUN="$(CHECK_LAYOUT_RUN)" PYTHON=$(PYTHON) \
	    $(PYTHON) tests/probes/run_probes.py --out $(PROBE_DIR) --four-state-sources $(FOUR_STATE_SOURCES)

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Tie-off, count, mix and reach of the spare cells of each level, on its
# placed and its routed DEF. The limits and the mix are the figures of
# section 14 of the Crewkerne-RAST Specification, Spare cells, release 2.0.
SPARE_STAGES             := 6_place 10_final
SPARE_DISTANCE_rast_lane := 15
SPARE_DISTANCE_rast_top  := 25
SPARE_COUNT_PCT          := 0.8 1.5
SPARE_MIX                := scan_flop=2 NAND2x1_ASAP7_75t_L=1 NOR2x1_ASAP7_75t_L=1 NAND3x1_ASAP7_75t_L=1 \
                            AOI21x1_ASAP7_75t_L=1 OAI21x1_ASAP7_75t_L=1 XOR2x1_ASAP7_75t_L=1 \
                            AO22x1_ASAP7_75t_L=1 INVx1_ASAP7_75t_L=2 BUFx4_ASAP7_75t_L=1

# The flow gives each group at a control register set a clock gate too.
SPARE_EXTRA              := ICGx1_ASAP7_75t_L=1

SPARE_CELL_LEFS          := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                            $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
SPARE_LEFS_rast_lane     := $(SPARE_CELL_LEFS)
SPARE_LEFS_rast_top      := $(SPARE_CELL_LEFS) $(BUILD)/rast_lane/views/rast_lane.lef \
                            $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
SPARE_PROBE_LEVEL        := rast_lane
SPARE_PROBE_DIR          := $(OWN_DIR)/spare_probe

#   $(call spare_check,LEVEL,DEF FILE[,OPTIONS])
spare_check = $(PYTHON) scripts/spare_check.py $(2) $(SPARE_LEFS_$(1):%=--lef %) --count-pct $(SPARE_COUNT_PCT) \
              --max-distance $(SPARE_DISTANCE_$(1)) $(SPARE_MIX:%=--mix %) $(SPARE_EXTRA:%=--extra %) $(3)

.PHONY: spare-check spare-check-probe $(LAYOUT_LEVELS:%=spare-check-%)

spare-check: $(LAYOUT_LEVELS:%=spare-check-%)

$(LAYOUT_LEVELS:%=spare-check-%): spare-check-%: place-% final-%
	@failed=0; \
	for stage in $(SPARE_STAGES); do \
	    $(call spare_check,$*,$(BUILD)/$*/$$stage.def) || failed=$$((failed + 1)); \
	    echo; \
	done; \
	echo "spare check of $*: $$failed of $(words $(SPARE_STAGES)) stages failed"; \
	[ $$failed -eq 0 ]

# Bad copies of the lane's placed DEF, each of which the check must fail
spare-check-probe: place-$(SPARE_PROBE_LEVEL)
	$(call spare_check,$(SPARE_PROBE_LEVEL),$(BUILD)/$(SPARE_PROBE_LEVEL)/6_place.def,--probe $(SPARE_PROBE_DIR))

#------------------------------------------------------------------------------
# Measurements
#------------------------------------------------------------------------------

# Power by level and group, clock trees and hold buffers of a final build,
# from both levels' final databases and the activity files of its power
# check. Neither all nor signoff runs them, and nothing is rebuilt.
MEASURE_FROM ?= $(BUILD)
MEASURE_OUT  ?= $(BUILD)/measure
MEASURE_RUN  := $(EQUIV_LAYOUT_RUN)

.PHONY: measure measure-probe

measure:
	MEASURE_RUN="$(MEASURE_RUN)" $(PYTHON) scripts/measure.py --from $(MEASURE_FROM) --out $(MEASURE_OUT)

# The power split with the registers left out, which its self-check must fail
measure-probe:
	MEASURE_RUN="$(MEASURE_RUN)" $(PYTHON) scripts/measure.py --from $(MEASURE_FROM) --out $(MEASURE_OUT)/probe --probe

# Clock gates with ENA or SE held at a constant in both final netlists, which
# the layout tool's timer would leave untimed, and the probe of that check on
# spoilt copies. The clock-to-output delays of the hand-off views at each
# corner, a reading. None of them rebuilds anything.
.PHONY: gate-ties gate-ties-probe view-arcs

gate-ties:
	$(PYTHON) scripts/gate_ties.py $(LANE_FINAL).v $(TOP_FINAL).v

gate-ties-probe:
	$(PYTHON) scripts/gate_ties.py --probe $(OWN_DIR)/gate_ties_probe $(LANE_FINAL).v $(TOP_FINAL).v

view-arcs:
	$(PYTHON) scripts/view_arc_ranges.py --cell rast_lane $(foreach corner,ss tt ff,$(HANDOFF)/lib/rast_lane_$(corner).lib)
	$(PYTHON) scripts/view_arc_ranges.py --cell rast_top $(foreach corner,ss ff,$(HANDOFF)/lib/rast_top_$(corner).lib)
