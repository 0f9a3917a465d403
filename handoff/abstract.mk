#==============================================================================
# abstract.mk
# Top abstract and its checks
#==============================================================================

ABSTRACT_DB     := $(HANDOFF_TOP_DB)
ABSTRACT_LEF    := $(HANDOFF)/lef/rast_top.lef
ABSTRACT_DEF    := $(HANDOFF_TOP_FINAL).def
ABSTRACT_REPORT := $(HANDOFF_WORK)/checks/abstract.rpt
ABSTRACT_PROBES := $(HANDOFF_WORK)/probes/abstract

# Release 1.1's abstracts, kept in handoff/release_1_1 as that release
# handed them off. Every later release keeps them unless it says otherwise.
ABSTRACT_RELEASE_LEF    := handoff/release_1_1/rast_top.lef
ABSTRACT_RELEASE_LANE   := handoff/release_1_1/rast_lane.lef
ABSTRACT_RELEASE_REPORT := $(HANDOFF_WORK)/checks/abstract_release.rpt
ABSTRACT_RELEASE_LANE_REPORT := $(HANDOFF_WORK)/checks/abstract_release_lane.rpt
ABSTRACT_RELEASE_PROBES := $(HANDOFF_WORK)/probes/abstract_release

# Each level's abstract against its routed DEF, the lane's as the top read it
ABSTRACT_LEVELS := --level rast_top $(ABSTRACT_LEF) $(ABSTRACT_DEF) \
                   --level rast_lane $(BUILD)/rast_lane/views/rast_lane.lef $(BUILD)/rast_lane/final/rast_lane.def

.PHONY: handoff-abstract handoff-check-abstract handoff-check-abstract-release \
        handoff-probe-abstract handoff-probe-abstract-release

# The session saves nothing and runs beside other work on four threads.
handoff-abstract: CHECK_THREADS := 4
handoff-abstract: $(HANDOFF_TOP_READY)
	$(call handoff_step,abstract,$(ABSTRACT_DB) handoff/abstract.tcl,$(ABSTRACT_LEF),\
	  ABSTRACT_DB=$(ABSTRACT_DB) ABSTRACT_LEF=$(ABSTRACT_LEF) $(CHECK_LAYOUT_RUN) handoff/abstract.tcl,$(LAYOUT_VERSION))

handoff-check-abstract: handoff-abstract views-rast_lane
	$(PYTHON) handoff/check_abstract.py --interface doc/interface.rst $(ABSTRACT_LEVELS) --report $(ABSTRACT_REPORT)

# Equal byte for byte, or else the same outline, pins, layers and
# obstructions, with every difference listed in the report
handoff-check-abstract-release: handoff-abstract views-rast_lane
	$(PYTHON) handoff/compare_abstract.py --release $(ABSTRACT_RELEASE_LEF) --abstract $(ABSTRACT_LEF) \
	    --report $(ABSTRACT_RELEASE_REPORT)
	$(PYTHON) handoff/compare_abstract.py --release $(ABSTRACT_RELEASE_LANE) --abstract $(BUILD)/rast_lane/views/rast_lane.lef \
	    --report $(ABSTRACT_RELEASE_LANE_REPORT)

# A pin moved to the north edge, a renamed pin, a wider die, a pin on the
# wrong layer, a supply pin without its M8 straps, an M8 obstruction, a short
# M7 obstruction and a cut file must each fail the check.
handoff-probe-abstract: handoff-abstract
	$(PYTHON) handoff/probe_abstract.py --lef $(ABSTRACT_LEF) --def $(ABSTRACT_DEF) \
	    --interface doc/interface.rst --out $(ABSTRACT_PROBES)

# The same bad abstracts must fail the comparison with the released one, and
# a copy that differs only in its header and in an extra M3 obstruction
# inside the closed outline must pass it.
handoff-probe-abstract-release: handoff-abstract
	$(PYTHON) handoff/probe_abstract.py --lef $(ABSTRACT_LEF) --release $(ABSTRACT_RELEASE_LEF) \
	    --out $(ABSTRACT_RELEASE_PROBES)
