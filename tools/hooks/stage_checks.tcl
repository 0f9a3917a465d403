#==============================================================================
# stage_checks.tcl
# Checks by which laypnr ends each layout stage
#==============================================================================

# Under --no-guess laypnr also stops at a constraint that matches nothing.
# Placement is legal, and laypnr's supply check can pass, only once the
# cells stand on their rows, from the stitch on.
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

set block [ord::get_db_block]
scan $::flow_stage %d stage

#------------------------------------------------------------------------------
# Macros
#------------------------------------------------------------------------------

# A macro is fixed, lies inside the core, is not turned by a quarter, and
# overlaps no other macro.
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

set faults {}
foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "$name leaves the core"
    }
}

for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] &&
            [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}

if {[llength $faults]} {
    check_run -note [list macros fail "[llength $faults] fault(s): [join [lrange $faults 0 9] {, }]"]
} else {
    check_run -note [list macros pass "[llength $macros] macro(s) legal"]
}

#------------------------------------------------------------------------------
# Supplies
#------------------------------------------------------------------------------

# Every supply pin lies on a supply net of its kind from the grid on. After
# global placement the cells sit off their rows, so there the grid's own
# shapes are checked in place of laypnr's supply check.
if {$stage >= 3} {
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set kind [[$iterm getMTerm] getSigType]
            if {$kind ni {POWER GROUND}} {
                continue
            }
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $kind} {
                incr open
            }
        }
    }
    if {$open} {
        check_run -note [list supply_pins fail "$open supply pin(s) on no supply net"]
    } else {
        check_run -note [list supply_pins pass "every supply pin is connected"]
    }
}

if {$stage == 4} {
    set supplies 0
    set broken   {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} {
            continue
        }
        incr supplies
        if {[catch {check_power_grid -net [$net getName] -floorplanning}]} {
            lappend broken [$net getName]
        }
    }
    if {!$supplies} {
        check_run -note [list supply_grid fail "no supply net"]
    } elseif {[llength $broken]} {
        check_run -note [list supply_grid fail "grid not whole on [join $broken {, }]"]
    } else {
        check_run -note [list supply_grid pass "grid shapes whole"]
    }
}
