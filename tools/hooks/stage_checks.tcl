#==============================================================================
# stage_checks.tcl
# Checks by which laypnr ends each layout stage
#==============================================================================

# Under --no-guess laypnr also stops at a constraint that matches nothing.
# Placement is legal and the supplies whole only from detailed placement on.
switch -glob -- $::flow_stage {
    3_* {
        check_run {power_grid timed}
    }
    5_* - 6_* {
        check_run {placement power_grid timed}
    }
    default {
        check_run timed
    }
}
