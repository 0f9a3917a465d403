#==============================================================================
# tools.mk
# Tool commands of the build
#==============================================================================

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# Synthesis
SYNTH         := gatesyn
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null | head -n 1)
SYNTH_RUN      = $(SYNTH) tools/synth.tcl

# Place and route, eight threads. Layout stages stop at a constraint that
# matches nothing, and end with the checks of the hook.
LAYOUT           := laypnr
LAYOUT_VERSION   := $(shell $(LAYOUT) -version 2>/dev/null | head -n 1)
LAYOUT_RUN        = $(LAYOUT) -exit -no_init -threads 8
# Allowed messages, each a known condition rather than a guess:
#   STA-3792  the lane's cfg_scissor pins switch together at reset, but every
#             lane port feeds only its own port register
#   STA-9719  the fast-corner libraries repeat the slow corner's cell names,
#             as a second corner must
#   STA-1556  with two corners loaded the stage-end check names no corner
#   DRT-9890  the technology LEF's M5 and pad density rules, which no routing
#             step implements; metal density is left to the DRC deck
#   STA-3793  the case analysis on scan_en reaches the lanes' scan_en pins,
#             which their timing views model as plain inputs
#   CTS-9357  the tree builder reports that it took out the pin latencies it
#             had built as skew, as it does after every tree
#   ANT-9700  the kit's LEF states no antenna rule, which the repair on
#             routed wires reports when it checks antennas
LAYOUT_ALLOW      = --allow STA-3792 --allow STA-9719 --allow STA-1556 --allow DRT-9890 \
                    --allow STA-3793 --allow CTS-9357 --allow ANT-9700
LAYOUT_STAGE_RUN  = FLOW_STAGE_HOOK=tools/hooks/stage_checks.tcl $(LAYOUT) --no-guess $(LAYOUT_ALLOW) -exit -no_init -threads 8

# Timer settings that the timing sessions of the flow and of the own
# checks read after their constraints
export FLOW_TIMING_HOOK := tools/hooks/timing_setup.tcl

# Options and commands of laypnr's own that the layout stages call through
# the procs of this script
export FLOW_LAYOUT_HOOK := tools/hooks/layout_options.tcl

# Sign-off
SIGNOFF       := signoff

# Scripts
PYTHON        := python3

# Two-state simulation, built as the sign-off command builds its bench.
# Warnings stop nothing there either.
SIM           := verilator
SIM_VERSION   := $(shell $(SIM) --version 2>/dev/null | head -n 1)
#   $(call sim_build,TOP,OBJECT DIR)
sim_build      = $(SIM) --binary --timing --assert --timescale 1ns/1ps \
                 -Wno-fatal -Wno-lint -Wno-style \
                 --x-assign unique --x-initial unique \
                 --build-jobs 8 --output-groups 8 --output-split-cfuncs 1000 \
                 -MAKEFLAGS OPT_FAST=-O1 -MAKEFLAGS OPT_GLOBAL=-O1 \
                 --top-module $(1) --Mdir $(2) -o bench

# Four-state simulation. Messages are printed as Verilator prints them, so
# that one check reads the logs of both simulators.
FOUR_STATE         := poppy
FOUR_STATE_VERSION := $(shell $(FOUR_STATE) --version 2>/dev/null | head -n 1)
#   $(call four_state_run,TOP,CACHE DIR)
four_state_run      = $(FOUR_STATE) sim --timescale 1ns/1ps --messages verilator \
                      --threads 8 --build-threads 8 --top $(1) --cache $(2)

# Equivalence of a placed or routed netlist with the RTL, in tools/eqcheck.
# The netlist session takes four threads and eqcheck eight, since other
# work shares the machine.
EQUIV            := eqcheck
EQUIV_VERSION    := $(shell $(EQUIV) --version 2>/dev/null | head -n 1)
EQUIV_LAYOUT_RUN  = $(LAYOUT) -exit -no_init -threads 4
# A level built from other sources than its own, such as the ECO's top, names
# its design description and database.
#   $(call equiv_check,LEVEL,STAGE,BLACK BOXES,SCAN OUTPUT PATTERNS[,DESIGN,DATABASE])
equiv_check       = PYTHON=$(PYTHON) LAYOUT_RUN="$(EQUIV_LAYOUT_RUN)" SCAN_OUTPUTS='$(4)' \
                    EQUIV_DESIGN='$(5)' EQUIV_DB='$(6)' sh tools/eqcheck/check.sh $(1) $(2) $(BUILD) "$(3)"
#   $(call equiv_probe,LEVEL,STAGE,BLACK BOXES,SCAN OUTPUT PATTERNS,FROM TO)
equiv_probe       = PYTHON=$(PYTHON) LAYOUT_RUN="$(EQUIV_LAYOUT_RUN)" SCAN_OUTPUTS='$(4)' \
                    EQUIV_SWAP='$(5)' sh tools/eqcheck/probe.sh $(1) $(2) $(BUILD) "$(3)"

# Every tool that the build and CI call
TOOLS := $(SYNTH) $(LAYOUT) $(SIM) $(FOUR_STATE) $(EQUIV) $(SIGNOFF) $(PYTHON)

# Targets by the names of the tools
.PHONY: bench-poppy
bench-poppy: bench-four-state
eqcheck-%: equivalence-% ;

# The lane's routed netlist with one AND gate before a register turned into
# an OR. The rule passes only when the equivalence check finds the difference.
.PHONY: handoff-probe-equivalence
handoff-probe-equivalence: final-rast_lane
	$(call equiv_probe,rast_lane,10_final,,scan_out*,AND2x2_ASAP7_75t_L OR2x2_ASAP7_75t_L)

#------------------------------------------------------------------------------
# Own checks
#------------------------------------------------------------------------------

# The own checks run beside the layout of other levels, so they take fewer
# threads.
CHECK_THREADS := 6

# Four-state reset runs. The design's own assertions are left to the bench
# runs: from an unknown start they also see the other domain's side of a
# crossing, which no reset of this run reaches.
#   $(call check_reset_run,TOP,CACHE DIR)
check_reset_run  = $(FOUR_STATE) sim --timescale 1ns/1ps --messages verilator --no-assert \
                   --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1) --cache $(2)

# Gate-level runs with the cell models that the checks write
#   $(call check_gate_run,TOP,CACHE DIR)
check_gate_run   = $(FOUR_STATE) sim --timescale 1ns/1ps --messages verilator \
                   --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --top $(1) --cache $(2)

# Activity of one window as SAIF, from a run that stops at the window's
# end. The power check fills in the fields in braces, times in ps.
CHECK_ACTIVITY   = --activity {saif} --activity-scope {scope} --activity-from {begin_ps} -timeout {end_ps}

# Timing and power sessions
CHECK_LAYOUT_RUN = $(LAYOUT) -exit -no_init -threads $(CHECK_THREADS)
