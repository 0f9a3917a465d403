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
LAYOUT_STAGE_RUN  = FLOW_STAGE_HOOK=tools/hooks/stage_checks.tcl $(LAYOUT) --no-guess -exit -no_init -threads 8

# Sign-off
SIGNOFF       := signoff

# Scripts
PYTHON        := python3
