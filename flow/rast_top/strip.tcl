#==============================================================================
# strip.tcl
# Lanes, strip geometry and top utilization by query
#==============================================================================

# Instances sorted by name, numbers in names taken by value
proc insts_by_name {insts} {
    set pairs [lmap inst $insts { list [$inst getName] $inst }]
    lmap pair [lsort -dictionary -index 0 $pairs] { lindex $pair 1 }
}

# Lane instances in index order: lanes 0 to 3 form the south row from west
# to east, lanes 4 to 7 the north row.
proc top_lanes {} {
    global lane_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $lane_master} {
            lappend found $inst
        }
    }
    insts_by_name $found
}

# {bottom top} of the strip in microns, between the two placed lane rows
proc strip_span {} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set bottom {}
    set top {}
    foreach lane [top_lanes] {
        set box [$lane getBBox]
        if {[$lane getOrient] eq "R0"} {
            lappend bottom [$box yMax]
        } else {
            lappend top [$box yMin]
        }
    }
    list [expr {double([tcl::mathfunc::max {*}$bottom]) / $dbu}] \
         [expr {double([tcl::mathfunc::min {*}$top]) / $dbu}]
}

# {west east} in microns of each lane column
proc lane_column_spans {} {
    global lane_columns
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set spans {}
    foreach lane [lrange [top_lanes] 0 [expr {$lane_columns - 1}]] {
        set box [$lane getBBox]
        lappend spans [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
    }
    return $spans
}

# The project's figures with the lanes left out of the core, which is what
# the top's target counts.
proc report_top_utilization {{file ""}} {
    global lane_master
    report_utilization $file [list $lane_master]
}

# Side of an SRAM that holds its pin column: west when upright, east when
# mirrored about the y axis
proc sram_pin_side {sram} {
    expr {[$sram getOrient] eq "MY" ? "east" : "west"}
}

# {west east} in microns of the pin space beside an SRAM
proc sram_pin_space_span {sram} {
    global sram_pin_space
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set box [$sram getBBox]
    if {[sram_pin_side $sram] eq "west"} {
        set edge [expr {double([$box xMin]) / $dbu}]
        return [list [expr {$edge - $sram_pin_space}] $edge]
    }
    set edge [expr {double([$box xMax]) / $dbu}]
    list $edge [expr {$edge + $sram_pin_space}]
}
