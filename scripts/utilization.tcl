#==============================================================================
# utilization.tcl
# Core utilization and threshold mix of a layout
#==============================================================================

# Cells, taps and macros over the core area, as sign-off counts them. Fill,
# decap and other physical-only cells are left out. Hardened levels placed
# here (partitions, named by master) leave both the used area and the core,
# so the figure is that of the level's own logic and SRAMs.
proc area_figures {masters core_um2 {partitions {}}} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set cells 0
    set cell_um2 0.0
    set tap_um2 0.0
    set macro_um2 0.0
    set partition_um2 0.0
    set slvt 0
    foreach master $masters {
        set name [$master getName]
        set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {$name in $partitions} {
            set partition_um2 [expr {$partition_um2 + $um2}]
            continue
        }
        switch -glob -- [$master getType] {
            CORE_WELLTAP - ENDCAP* {
                set tap_um2 [expr {$tap_um2 + $um2}]
            }
            BLOCK* {
                set macro_um2 [expr {$macro_um2 + $um2}]
            }
            CORE_SPACER - CORE_ANTENNACELL {
            }
            default {
                if {[string match DECAP* $name] || [string match FILLER* $name]} {
                    continue
                }
                incr cells
                set cell_um2 [expr {$cell_um2 + $um2}]
                if {[string match *_ASAP7_75t_SL $name]} {
                    incr slvt
                }
            }
        }
    }

    set free_um2 [expr {$core_um2 - $partition_um2}]
    if {$free_um2 <= 0.0} {
        error "utilization: the partitions fill the whole core"
    }
    set figures [dict create core_um2 $core_um2]
    if {[llength $partitions]} {
        dict set figures partition_um2 $partition_um2
        dict set figures free_um2 $free_um2
    }
    dict set figures cells $cells
    dict set figures cell_um2 $cell_um2
    dict set figures tap_um2 $tap_um2
    dict set figures macro_um2 $macro_um2
    dict set figures utilization_pct [expr {100.0 * ($cell_um2 + $tap_um2 + $macro_um2) / $free_um2}]
    dict set figures slvt_cells $slvt
    dict set figures slvt_pct [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
    return $figures
}

# The figures of the loaded layout
proc layout_area_figures {{partitions {}}} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    area_figures [lmap inst [$block getInsts] { $inst getMaster }] $core_um2 $partitions
}

proc report_utilization {{file ""} {partitions {}}} {
    set figures [layout_area_figures $partitions]
    set text ""
    dict for {name value} $figures {
        if {[string is integer $value]} {
            append text [format "%-16s %12d\n" $name $value]
        } else {
            append text [format "%-16s %12.2f\n" $name $value]
        }
    }
    puts -nonewline $text
    if {$file ne ""} {
        set channel [open $file w]
        puts -nonewline $channel $text
        close $channel
    }
    return $figures
}
