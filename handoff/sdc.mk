#==============================================================================
# sdc.mk
# Standalone constraints of both levels
#==============================================================================

# Every level, mode and corner gets its own file. Each is made in a timing
# session of its own on the final layout, and made again when the committed
# constraints, the layout, the sign-off installation's helper or the timer
# settings change.
SDC_MODES       := func shift
SDC_CASES       := $(foreach level,$(LEVELS),$(foreach mode,$(SDC_MODES),\
                     $(foreach corner,$(HANDOFF_SDC_CORNERS),$(level).$(mode).$(corner))))
SDC_HELPER      := /opt/signoff/sdc.tcl
SDC_LAYOUTS     := $(foreach level,$(LEVELS),--database $(level)=$(HANDOFF_DB_$(level)) \
                     --spef $(level)=$(HANDOFF_FINAL_$(level)).spef)
SDC_CHECK_RUN   := tclsh handoff/check_sdc.tcl $(SDC_LAYOUTS)
SDC_CHECK_WORK  := $(HANDOFF_WORK)/sdc_check
SDC_PROBE_WORK  := $(HANDOFF_WORK)/probes/sdc

#   $(call sdc_inputs,LEVEL,MODE,CORNER)
sdc_inputs = handoff/sdc.tcl constraints/$(1).$(2).sdc $(SDC_HELPER) $(FLOW_TIMING_HOOK) \
             $(HANDOFF_DB_$(1)) $(HANDOFF_FINAL_$(1)).spef \
             $(if $(filter rast_top,$(1)),$(BUILD)/rast_lane/views/rast_lane_$(3).lib)

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

define sdc_case
.PHONY: handoff-sdc-$(1).$(2).$(3)
handoff-sdc-$(1).$(2).$(3): CHECK_THREADS := 4
handoff-sdc-$(1).$(2).$(3): $(HANDOFF_READY_$(1)) $(if $(filter rast_top,$(1)),views_$(3)-rast_lane)
	$$(call handoff_step,sdc_$(1).$(2).$(3),$(call sdc_inputs,$(1),$(2),$(3)),$(HANDOFF)/sdc/$(1).$(2).$(3).sdc,\
	  LEVEL=$(1) MODE=$(2) CORNER=$(3) OUT=$(HANDOFF)/sdc/$(1).$(2).$(3).sdc \
	  DATABASE=$(HANDOFF_DB_$(1)) SPEF=$(HANDOFF_FINAL_$(1)).spef $$(CHECK_LAYOUT_RUN) handoff/sdc.tcl,$$(LAYOUT_VERSION))
endef

$(foreach case,$(SDC_CASES),$(eval $(call sdc_case,$(word 1,$(subst ., ,$(case))),$(word 2,$(subst ., ,$(case))),$(word 3,$(subst ., ,$(case))))))

.PHONY: handoff-sdc handoff-check-sdc handoff-probe-sdc

handoff-sdc: $(SDC_CASES:%=handoff-sdc-%)

#------------------------------------------------------------------------------
# Check and probe
#------------------------------------------------------------------------------

# Worst setup and hold slack, and the slack of every port, with the
# committed and the standalone constraints, each case in two sessions
handoff-check-sdc: CHECK_THREADS := 4
handoff-check-sdc: handoff-sdc
	@mkdir -p $(HANDOFF_WORK)/checks
	SDC_SESSION_RUN="$(CHECK_LAYOUT_RUN)" $(SDC_CHECK_RUN) --sdc $(HANDOFF)/sdc \
	    --report $(HANDOFF_WORK)/checks/sdc.rpt --work $(SDC_CHECK_WORK)

# A budget 10 ps off, a leftover at_mean_arrival and a leftover source of
# the sign-off installation must each fail the check.
handoff-probe-sdc: CHECK_THREADS := 4
handoff-probe-sdc: handoff-sdc
	SDC_SESSION_RUN="$(CHECK_LAYOUT_RUN)" $(PYTHON) handoff/probe_sdc.py --views $(HANDOFF)/sdc \
	    --out $(SDC_PROBE_WORK) --check "$(SDC_CHECK_RUN)"
