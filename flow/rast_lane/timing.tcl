#==============================================================================
# timing.tcl
# Final lane timing of one mode at SS and FF
#==============================================================================

# Each mode (MODE=func or shift) runs in a session of its own, with its
# committed constraints as sign-off reads them: scan enable held by the
# mode's case analysis, clocks propagated.
foreach name {LEVEL MODE} {
    if {![info exists ::env($name)]} {
        error "timing: $name is not set"
    }
}
set mode $::env(MODE)

source flow/common.tcl
source flow/rast_lane/corners.tcl

if {![file exists constraints/$level.$mode.sdc]} {
    error "timing: no constraints for mode $mode"
}

read_db $build/10_final.odb
load_fast_corner
set ::clock_tree_built 1

# Sign-off picks the register that port budgets count from with the
# parasitics read, so they are read first.
read_corner_parasitics $build/final/$level.spef
read_sdc constraints/$level.$mode.sdc

# The tool set-up may name a script of timer settings.
if {[info exists ::env(FLOW_TIMING_HOOK)]} {
    source $::env(FLOW_TIMING_HOOK)
}

file mkdir $build/timing
report_stage timing/$mode
