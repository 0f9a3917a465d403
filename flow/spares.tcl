#==============================================================================
# spares.tcl
# Spare cell groups placed after global placement
#==============================================================================

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no master $name"
    }
    return $master
}

# Logic cells
set logic {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    if {[string match spare_* [$inst getName]]} {
        error "spares: the design already holds spare [$inst getName]"
    }
    set box [$inst getBBox]
    lappend logic [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}] $inst]
}
if {![llength $logic]} {
    error "spares: no placed logic"
}

# The spare flop is the level's most common scan flop
set flop_counts {}
foreach cell $logic {
    set name [[[lindex $cell 2] getMaster] getName]
    if {[string match SDF* $name]} {
        dict incr flop_counts $name
    }
}
set scan_flop [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set spare_mix [string map [list scan_flop $scan_flop] $spare_mix]

# Grid over the logic
set x_low  [tcl::mathfunc::min {*}[lmap cell $logic { lindex $cell 0 }]]
set x_high [tcl::mathfunc::max {*}[lmap cell $logic { lindex $cell 0 }]]
set y_low  [tcl::mathfunc::min {*}[lmap cell $logic { lindex $cell 1 }]]
set y_high [tcl::mathfunc::max {*}[lmap cell $logic { lindex $cell 1 }]]
lassign $spare_grid columns rows
set tile_width  [expr {($x_high - $x_low) / $columns}]
set tile_height [expr {($y_high - $y_low) / $rows}]

set tiles {}
foreach cell $logic {
    lassign $cell x y
    set column [expr {min($columns - 1, int(($x - $x_low) / $tile_width))}]
    set row    [expr {min($rows - 1, int(($y - $y_low) / $tile_height))}]
    dict lappend tiles [list $column $row] [list $x $y]
}

proc centre {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

# Group places: tiles with enough logic, then the control registers
set groups {}
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![dict exists $tiles [list $column $row]]} continue
        set points [dict get $tiles [list $column $row]]
        if {[llength $points] < $spare_tile_cells} continue
        lappend groups [list "tile $column,$row" [llength $points] {*}[centre $points]]
    }
}
foreach {set_name patterns} $spare_control {
    set points {}
    foreach cell $logic {
        set inst [lindex $cell 2]
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend points [lrange $cell 0 1]
                break
            }
        }
    }
    if {![llength $points]} {
        error "spares: no register of the control set $set_name"
    }
    lappend groups [list "control $set_name" [llength $points] {*}[centre $points]]
}

# Cells of each group. The flops' inputs go to one tie cell and the logic
# inputs to two more, taken in turn, so that no tie net grows long. The
# TIEHI gives a change its constant 1. Tie nets are named apart from their
# cells, because a parasitics file names nets and cells in one map.
proc spare_cell {master_name name x y} {
    set inst [odb::dbInst_create [ord::get_db_block] [spare_master $master_name] $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc spare_tie_off {inst net} {
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            $iterm connect $net
        }
    }
}

set spare_flops {}
set spare_held  {}
set placed      {}
set index 0
foreach group $groups {
    lassign $group source members x y
    set prefix [format spare_g%02d $index]
    set x [expr {round($x)}]
    set y [expr {round($y)}]

    set ties {}
    foreach kind {flop logic_a logic_b} {
        set tie [spare_cell $spare_tie ${prefix}_tie_$kind $x $y]
        set net [odb::dbNet_create $block ${prefix}_zero_$kind]
        foreach iterm [$tie getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        lappend spare_held $tie $net
        dict set ties $kind $net
    }
    lappend spare_held [spare_cell $spare_tie_high ${prefix}_tie_high $x $y]

    set mix $spare_mix
    if {[string match control* $source]} {
        lappend mix {*}$spare_control_extra
    }
    set turn 0
    foreach {master_name count} $mix {
        set short [string tolower [lindex [split $master_name _] 0]]
        for {set copy 0} {$copy < $count} {incr copy} {
            set inst [spare_cell $master_name ${prefix}_$short$copy $x $y]
            if {[string match SDF* $master_name]} {
                spare_tie_off $inst [dict get $ties flop]
                lappend spare_flops $inst
            } else {
                spare_tie_off $inst [dict get $ties [expr {$turn % 2 ? "logic_b" : "logic_a"}]]
                lappend spare_held $inst
                incr turn
            }
        }
    }
    lappend placed [list $prefix $source $members [expr {double($x) / $units}] [expr {double($y) / $units}]]
    incr index
}
global_connect

# The tree builder stops on a do-not-touch flop, so the flops are held only
# once the tree is built.
foreach object $spare_held {
    $object setDoNotTouch 1
}

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

set per_group 0
foreach {master_name count} $spare_mix {
    incr per_group $count
}
set extra 0
foreach {master_name count} $spare_control_extra {
    incr extra $count
}
set controls [llength [lsearch -all -index 1 $placed control*]]
set spares [expr {$per_group * [llength $placed] + $extra * $controls}]
set report [open $build/6_place.spares.rpt w]
puts $report [format "%d spare cells in %d groups, against %d logic cells after global placement (%.2f%%)" \
    $spares [llength $placed] [llength $logic] [expr {100.0 * $spares / [llength $logic]}]]
puts $report ""
puts $report [format "%-24s %8s" cell "a group"]
foreach {master_name count} $spare_mix {
    puts $report [format "%-24s %8d" $master_name $count]
}
foreach {master_name count} $spare_control_extra {
    puts $report [format "%-24s %8s" $master_name "$count (control groups)"]
}
puts $report [format "%-24s %8d" "$spare_tie (ties)" 3]
puts $report [format "%-24s %8d" "$spare_tie_high (tie)" 1]
puts $report ""
puts $report [format "%-12s %-28s %8s %9s %9s" group source members "x um" "y um"]
foreach group $placed {
    puts $report [format "%-12s %-28s %8d %9.2f %9.2f" {*}$group]
}
close $report
puts "spares: $spares cells in [llength $placed] groups, see $build/6_place.spares.rpt"
