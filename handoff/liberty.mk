#==============================================================================
# liberty.mk
# Timing models of the top and the lane
#==============================================================================

# The lane's power in its TT view comes from the own power check's workload
# run, which the views therefore wait for.
LIBERTY_WORK          := $(HANDOFF_WORK)/liberty
LIBERTY_CHECK_WORK    := $(HANDOFF_WORK)/checks/liberty
LIBERTY_PROBE_WORK    := $(HANDOFF_WORK)/probes/liberty
LIBERTY_LIB           := $(HANDOFF)/lib
LIBERTY_SDC           := $(HANDOFF)/sdc

LIBERTY_LANE_VIEWS    := $(foreach corner,ss ff tt,$(BUILD)/rast_lane/views/rast_lane_$(corner).lib)
LIBERTY_FILES         := $(foreach corner,$(HANDOFF_SDC_CORNERS),$(LIBERTY_LIB)/rast_top_$(corner).lib) \
                         $(foreach corner,ss ff tt,$(LIBERTY_LIB)/rast_lane_$(corner).lib)
LIBERTY_SCRIPTS       := handoff/liberty_text.py handoff/liberty_header.py
LIBERTY_CHECK_SCRIPTS := handoff/liberty_text.py handoff/check_liberty.py handoff/check_liberty.tcl \
                         scripts/lane_parasitics.tcl $(FLOW_TIMING_HOOK)
LIBERTY_FINAL         := $(HANDOFF_TOP_DB) $(HANDOFF_TOP_FINAL).spef $(HANDOFF_TOP_FINAL).v \
                         $(BUILD)/rast_lane/final/rast_lane.v $(BUILD)/rast_lane/final/rast_lane.spef \
                         constraints/rast_top.func.sdc /opt/signoff/sdc.tcl
LIBERTY_TOP_FILES     := TOP_DB=$(HANDOFF_TOP_DB) TOP_SPEF=$(HANDOFF_TOP_FINAL).spef TOP_NETLIST=$(HANDOFF_TOP_FINAL).v

# The lane's power is measured in release 1.1's top, on the workload run of
# the own power check, which that top was simulated in. The lane's views
# therefore stay release 1.1's under a later top.
LIBERTY_POWER_TOP     := $(BUILD)/rast_top/final/rast_top
LIBERTY_POWER_FINAL   := $(LIBERTY_POWER_TOP).spef $(LIBERTY_POWER_TOP).v \
                         $(BUILD)/rast_lane/final/rast_lane.v $(BUILD)/rast_lane/final/rast_lane.spef \
                         constraints/rast_top.func.sdc /opt/signoff/sdc.tcl

# The own power check's workload run: its activity, and its log and totals
LIBERTY_SAIF          := $(BUILD)/own/power/workload.saif
LIBERTY_POWER         := $(BUILD)/own/power/workload.log $(BUILD)/own/power/workload.power.json

#   $(call liberty_top_inputs,CORNER)
liberty_top_inputs = handoff/liberty.tcl $(LIBERTY_FINAL) $(FLOW_TIMING_HOOK) $(BUILD)/rast_lane/views/rast_lane_$(1).lib

#   $(call liberty_corners,OPTION,FOLDER,NAME,EXTENSION)
liberty_corners = $(foreach corner,$(HANDOFF_SDC_CORNERS),$(1) $(corner)=$(2)/$(3)_$(corner).$(4))

.PHONY: handoff-liberty handoff-check-liberty handoff-probe-liberty

#------------------------------------------------------------------------------
# Views
#------------------------------------------------------------------------------

# The top's model of each corner in a session of its own, the lanes' power
# on the workload, then every file with its header
handoff-liberty: CHECK_THREADS := 4
handoff-liberty: $(HANDOFF_TOP_READY) 10_final-rast_top 10_final-rast_lane views-rast_lane power
	$(call handoff_step,liberty_top_ss,$(call liberty_top_inputs,ss),$(LIBERTY_WORK)/rast_top_ss.lib,\
	  CORNER=ss OUT=$(LIBERTY_WORK)/rast_top_ss.lib WORK=$(LIBERTY_WORK) $(LIBERTY_TOP_FILES) \
	  $(CHECK_LAYOUT_RUN) handoff/liberty.tcl,$(LAYOUT_VERSION))
	$(call handoff_step,liberty_top_ff,$(call liberty_top_inputs,ff),$(LIBERTY_WORK)/rast_top_ff.lib,\
	  CORNER=ff OUT=$(LIBERTY_WORK)/rast_top_ff.lib WORK=$(LIBERTY_WORK) $(LIBERTY_TOP_FILES) \
	  $(CHECK_LAYOUT_RUN) handoff/liberty.tcl,$(LAYOUT_VERSION))
	$(call handoff_step,liberty_lane_power,handoff/liberty_power.tcl scripts/lane_parasitics.tcl $(LIBERTY_POWER_FINAL) $(LIBERTY_SAIF),\
	  $(LIBERTY_WORK)/lane_power.json,\
	  TOP_NETLIST=$(LIBERTY_POWER_TOP).v TOP_SPEF=$(LIBERTY_POWER_TOP).spef \
	  LANE_NETLIST=$(BUILD)/rast_lane/final/rast_lane.v LANE_SPEF=$(BUILD)/rast_lane/final/rast_lane.spef \
	  SAIF=$(LIBERTY_SAIF) WORK=$(LIBERTY_WORK) REPORT=$(LIBERTY_WORK)/lane_power.json \
	  $(CHECK_LAYOUT_RUN) handoff/liberty_power.tcl,$(LAYOUT_VERSION))
	$(call handoff_step,liberty_headers,$(LIBERTY_SCRIPTS) $(LIBERTY_LANE_VIEWS) $(LIBERTY_POWER) \
	  $(LIBERTY_WORK)/rast_top_ss.lib $(LIBERTY_WORK)/rast_top_ff.lib $(LIBERTY_WORK)/lane_power.json,\
	  $(LIBERTY_FILES),\
	  $(PYTHON) handoff/liberty_header.py $(call liberty_corners,--top-model,$(LIBERTY_WORK),rast_top,lib) \
	  $(foreach corner,ss ff tt,--lane-view $(corner)=$(BUILD)/rast_lane/views/rast_lane_$(corner).lib) \
	  --lane-power $(LIBERTY_WORK)/lane_power.json --power-check $(BUILD)/own/power/workload.power.json \
	  --bench-log $(BUILD)/own/power/workload.log --out $(LIBERTY_LIB))
	@echo "handoff liberty: $(notdir $(LIBERTY_FILES))"

#------------------------------------------------------------------------------
# Check and probe
#------------------------------------------------------------------------------

# The check's files, given to it whole, so that the probe can hand it bad
# copies of single views in their place
LIBERTY_CHECK_FILES = $(call liberty_corners,--top-model,$(LIBERTY_LIB),rast_top,lib) \
                      $(call liberty_corners,--lane-view,$(LIBERTY_LIB),rast_lane,lib) \
                      $(foreach corner,$(HANDOFF_SDC_CORNERS),--sdc $(corner)=$(LIBERTY_SDC)/rast_top.func.$(corner).sdc) \
                      --lane-power-view $(LIBERTY_LIB)/rast_lane_tt.lib --lane-power $(LIBERTY_WORK)/lane_power.json
LIBERTY_CHECK_INPUTS = $(LIBERTY_CHECK_SCRIPTS) $(LIBERTY_FINAL) $(LIBERTY_FILES) $(LIBERTY_WORK)/lane_power.json \
                       $(foreach corner,$(HANDOFF_SDC_CORNERS),$(LIBERTY_SDC)/rast_top.func.$(corner).sdc)

# The top's model against its database and the lane's views against flat
# timing, at SS and FF, every file read alone and the lane's power read back
handoff-check-liberty: CHECK_THREADS := 4
handoff-check-liberty: handoff-liberty handoff-sdc
	$(call handoff_step,check_liberty,$(LIBERTY_CHECK_INPUTS),$(HANDOFF_WORK)/checks/liberty.rpt,\
	  $(LIBERTY_TOP_FILES) CHECK_RUN="$(CHECK_LAYOUT_RUN)" $(PYTHON) handoff/check_liberty.py $(LIBERTY_CHECK_FILES) \
	  $(foreach file,$(LIBERTY_FILES),--library $(file)) \
	  --work $(LIBERTY_CHECK_WORK) --report $(HANDOFF_WORK)/checks/liberty.rpt,$(LAYOUT_VERSION))
	@tail -n 1 $(HANDOFF_WORK)/check_liberty.log

# Each bad copy must fail the check with the check's own message.
handoff-probe-liberty: CHECK_THREADS := 4
handoff-probe-liberty: handoff-liberty handoff-sdc
	$(call handoff_step,probe_liberty,handoff/probe_liberty.py $(LIBERTY_CHECK_INPUTS),\
	  $(LIBERTY_PROBE_WORK)/probe.rpt,\
	  $(LIBERTY_TOP_FILES) CHECK_RUN="$(CHECK_LAYOUT_RUN)" $(PYTHON) handoff/probe_liberty.py $(LIBERTY_CHECK_FILES) \
	  --work $(LIBERTY_PROBE_WORK) --report $(LIBERTY_PROBE_WORK)/probe.rpt,$(LAYOUT_VERSION))
	@tail -n 1 $(HANDOFF_WORK)/probe_liberty.log
