#==============================================================================
# utilization.tcl
# Core utilization and threshold mix of a layout
#==============================================================================

# Cells, taps and macros over the core area, as sign-off counts them. Fill,
# decap and other physical-only cells are left out.
proc layout_area_figures {} {
    set block   [ord::get_db_block]
    set dbu     [$block getDbUnitsPerMicron]
    set core    [$block getCoreArea]
    set core_um2 [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set cells 0
    set cell_um2 0.0
    set tap_um2 0.0
    set macro_um2 0.0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set um2 [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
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
                if {[string match DECAP* [$master getName]] || [string match FILLER* [$master getName]]} {
                    continue
                }
                incr cells
                set cell_um2 [expr {$cell_um2 + $um2}]
                if {[string match *_ASAP7_75t_SL [$master getName]]} {
                    incr slvt
                }
            }
        }
    }

    dict create \
        core_um2        $core_um2 \
        cells           $cells \
        cell_um2        $cell_um2 \
        tap_um2         $tap_um2 \
        macro_um2       $macro_um2 \
        utilization_pct [expr {100.0 * ($cell_um2 + $tap_um2 + $macro_um2) / $core_um2}] \
        slvt_cells      $slvt \
        slvt_pct        [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}

proc report_utilization {{file ""}} {
    set figures [layout_area_figures]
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
