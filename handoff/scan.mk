#==============================================================================
# scan.mk
# Scan chain description and its check
#==============================================================================

SCAN_TOP_NETLIST  := $(HANDOFF_TOP_FINAL).v
SCAN_LANE_NETLIST := $(BUILD)/rast_lane/final/rast_lane.v
SCAN_SHIFT_SDC    := constraints/rast_top.shift.sdc
SCAN_FOLDER       := $(HANDOFF)/scan
SCAN_VIEWS        := $(SCAN_FOLDER)/scan_chains.txt $(SCAN_FOLDER)/rast_top.chains.csv
SCAN_SHIFT        := $(HANDOFF_WORK)/scan_shift
SCAN_REPORT       := $(HANDOFF_WORK)/checks/scan.rpt
SCAN_PROBES       := $(HANDOFF_WORK)/probes/scan

SCAN_DESCRIBE = $(PYTHON) handoff/scan_chains.py --netlist $(SCAN_TOP_NETLIST) --block $(SCAN_LANE_NETLIST) \
                --shift-sdc $(SCAN_SHIFT_SDC) --out $(SCAN_FOLDER)

# The own scan check's shift, run on the final netlists, measures every
# chain for the check, independently of the description's trace.
SCAN_SHIFT_SIM    = SCAN_SHIFT_RUN="$(call check_gate_run,scan_shift_tb,$(abspath $(SCAN_SHIFT))/cache)"
SCAN_SHIFT_TOP    = $(SCAN_SHIFT_SIM) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_TOP_NETLIST) \
                    --block $(SCAN_LANE_NETLIST) --model sim/fakeregfile_128x64.v --clock clk --clock pclk \
                    --out $(SCAN_SHIFT)/rast_top
SCAN_SHIFT_LANE   = $(SCAN_SHIFT_SIM) $(PYTHON) scripts/scan_shift.py --netlist $(SCAN_LANE_NETLIST) \
                    --clock clk --out $(SCAN_SHIFT)/rast_lane
SCAN_SHIFT_INPUTS = scripts/scan_shift.py scripts/gating_share.py sim/fakeregfile_128x64.v

SCAN_CHECK_FILES  = --description $(word 1,$(SCAN_VIEWS)) --flops $(word 2,$(SCAN_VIEWS)) \
                    --shift $(SCAN_SHIFT)/rast_top --lane-shift $(SCAN_SHIFT)/rast_lane

.PHONY: handoff-scan handoff-scan-shift handoff-check-scan handoff-probe-scan

handoff-scan: $(HANDOFF_TOP_READY) 10_final-rast_lane
	$(call handoff_step,scan,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_SHIFT_SDC) handoff/scan_chains.py $(SCAN_SHIFT_INPUTS),\
	  $(SCAN_VIEWS),$(SCAN_DESCRIBE),)

handoff-scan-shift: CHECK_THREADS := 4
handoff-scan-shift: $(HANDOFF_TOP_READY) 10_final-rast_lane
	$(call handoff_step,scan_shift_top,$(SCAN_TOP_NETLIST) $(SCAN_LANE_NETLIST) $(SCAN_SHIFT_INPUTS),\
	  $(SCAN_SHIFT)/rast_top/samples.txt,$(SCAN_SHIFT_TOP),$(FOUR_STATE_VERSION))
	$(call handoff_step,scan_shift_lane,$(SCAN_LANE_NETLIST) $(SCAN_SHIFT_INPUTS),\
	  $(SCAN_SHIFT)/rast_lane/samples.txt,$(SCAN_SHIFT_LANE),$(FOUR_STATE_VERSION))

handoff-check-scan: handoff-scan handoff-scan-shift
	$(PYTHON) handoff/check_scan.py $(SCAN_CHECK_FILES) --report $(SCAN_REPORT)

# A chain one flop short, a wrong scan output, a wrong polarity, a wrong lane
# length, scan_en active low, a flop missing from the list and a cut file
# must each fail the check.
handoff-probe-scan: handoff-scan handoff-scan-shift
	$(PYTHON) handoff/probe_scan.py $(SCAN_CHECK_FILES) --out $(SCAN_PROBES)
