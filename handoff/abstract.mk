#==============================================================================
# abstract.mk
# Top abstract and its check
#==============================================================================

ABSTRACT_DB     := $(BUILD)/rast_top/10_final.odb
ABSTRACT_LEF    := $(HANDOFF)/lef/rast_top.lef
ABSTRACT_DEF    := $(BUILD)/rast_top/final/rast_top.def
ABSTRACT_REPORT := $(HANDOFF_WORK)/checks/abstract.rpt
ABSTRACT_PROBES := $(HANDOFF_WORK)/probes/abstract

# Each level's abstract against its routed DEF, the lane's as the top read it
ABSTRACT_LEVELS := --level rast_top $(ABSTRACT_LEF) $(ABSTRACT_DEF) \
                   --level rast_lane $(BUILD)/rast_lane/views/rast_lane.lef $(BUILD)/rast_lane/final/rast_lane.def

.PHONY: handoff-abstract handoff-check-abstract handoff-probe-abstract

# The session saves nothing and runs beside other work on four threads.
handoff-abstract: CHECK_THREADS := 4
handoff-abstract: 10_final-rast_top
	$(call handoff_step,abstract,$(ABSTRACT_DB) handoff/abstract.tcl,$(ABSTRACT_LEF),\
	  ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_LEF=$(ABSTRACT_LEF) $(CHECK_LAYOUT_RUN) handoff/abstract.tcl,$(LAYOUT_VERSION))

handoff-check-abstract: handoff-abstract views-rast_lane
	$(PYTHON) handoff/check_abstract.py --interface doc/interface.rst $(ABSTRACT_LEVELS) --report $(ABSTRACT_REPORT)

# A pin moved to the north edge, a renamed pin, a wider die, a pin on the
# wrong layer, a supply pin without its M8 straps, an M8 obstruction, a short
# M7 obstruction and a cut file must each fail the check.
handoff-probe-abstract: handoff-abstract
	$(PYTHON) handoff/probe_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
	    --interface doc/interface.rst --out $(ABSTRACT_PROBES)
