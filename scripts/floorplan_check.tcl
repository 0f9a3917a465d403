#==============================================================================
# floorplan_check.tcl
# Floorplan, pin, layer and scan targets of a level
#==============================================================================

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

# Port patterns per edge: edge, layers, patterns. A port must match exactly
# one row. Partitions are hardened levels placed here, and first stages the
# names of synchronizer flops on which no chain may end.
set targets {
    rast_lane {
        utilization_pct 58.0
        aspect          {}
        top_layer       M5
        supply_layer    M5
        pins            {{top M5 *}}
        chains          {{scan_in scan_out}}
        macros          {}
        partitions      {}
        first_stages    {}
    }
    rast_top {
        utilization_pct 52.0
        aspect          1.1
        top_layer       M7
        supply_layer    M9
        pins {
            {left   {M4 M6} {tri_valid tri_data* tri_ready}}
            {right  {M4 M6} {out_valid out_data* out_ready}}
            {bottom M7      {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_en scan_in* scan_out*}}
        }
        chains {
            {scan_in[0] scan_out[0]} {scan_in[1] scan_out[1]} {scan_in[2] scan_out[2]}
            {scan_in[3] scan_out[3]} {scan_in[4] scan_out[4]} {scan_in[5] scan_out[5]}
            {scan_in[6] scan_out[6]} {scan_in[7] scan_out[7]} {scan_in[8] scan_out[8]}
            {scan_in[9] scan_out[9]}
        }
        macros {
            {fakeregfile_128x64 {R0 MX}}
            {rast_lane          {R0 MX}}
        }
        partitions      {rast_lane}
        first_stages    {*/stage1*}
    }
}

set utilization_tolerance 1.0
set aspect_tolerance      0.05

#------------------------------------------------------------------------------
# Results
#------------------------------------------------------------------------------

set misses 0

proc judge {item ok detail} {
    global misses
    if {$ok} {
        puts [format "pass  %-28s %s" $item $detail]
    } else {
        puts [format "MISS  %-28s %s" $item $detail]
        incr misses
    }
}

proc layer_level {name} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$layer eq "NULL"} {
        error "no layer $name"
    }
    return [$layer getRoutingLevel]
}

proc um {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

proc check_settings {target} {
    global utilization_pct signal_layers supply_pin_layer scan_chains
    judge settings/utilization [expr {$utilization_pct == [dict get $target utilization_pct]}] \
        "$utilization_pct% against [dict get $target utilization_pct]%"
    set top [lindex [split $signal_layers -] 1]
    judge settings/routing_layers [expr {$top eq [dict get $target top_layer]}] \
        "signals $signal_layers, top layer [dict get $target top_layer]"
    judge settings/supply_layer \
        [expr {[layer_level $supply_pin_layer] <= [layer_level [dict get $target supply_layer]]}] \
        "supply pins on $supply_pin_layer"
    set ends [lmap chain $scan_chains { lrange $chain 0 1 }]
    judge settings/scan_chains [expr {[lsort $ends] eq [lsort [dict get $target chains]]}] \
        "[llength $ends] chains, [llength [dict get $target chains]] wanted"
    if {[info exists ::pin_edge]} {
        set row [lindex [dict get $target pins] 0]
        judge settings/pins [expr {[llength [dict get $target pins]] == 1 && $::pin_edge eq [lindex $row 0] && $::pin_layer in [lindex $row 1]}] \
            "$::pin_edge edge on $::pin_layer"
    }
}

# Cells, taps and macros over the core, as percent. Hardened levels placed
# here are no part of it, and their outlines leave the core.
proc utilization_of {masters partitions} {
    set core [[ord::get_db_block] getCoreArea]
    set free [expr {[um [$core dx]] * [um [$core dy]]}]
    set used 0.0
    foreach master $masters {
        set name [$master getName]
        set um2 [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        if {$name in $partitions} {
            set free [expr {$free - $um2}]
        } elseif {![string match FILLER* $name] && ![string match DECAP* $name]} {
            set used [expr {$used + $um2}]
        }
    }
    expr {100.0 * $used / $free}
}

# Starting utilization: the cells of the floorplan DEF, which holds the
# netlist with its scan flops, taps and grid, over the placed core.
proc check_utilization {target floorplan} {
    global utilization_tolerance
    set db [ord::get_db]
    set channel [open $floorplan]
    set text [read $channel]
    close $channel
    set start [string first "\nCOMPONENTS " $text]
    set end [string first "\nEND COMPONENTS" $text]
    if {$start < 0 || $end < 0} {
        error "$floorplan has no components"
    }
    set masters {}
    foreach {all name} [regexp -all -inline -line {^\s*-\s+\S+\s+(\S+)} [string range $text $start $end]] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
            error "$floorplan names an unknown cell $name"
        }
        lappend masters $master
    }
    set partitions [dict get $target partitions]
    set start_pct [utilization_of $masters $partitions]
    set wanted [dict get $target utilization_pct]
    judge design/start_utilization [expr {abs($start_pct - $wanted) <= $utilization_tolerance}] \
        [format "%.2f%% against %.1f%% +- %.1f" $start_pct $wanted $utilization_tolerance]
    set placed [utilization_of [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }] $partitions]
    puts [format "info  %-28s %.2f%%" design/placed_utilization $placed]
}

proc check_aspect {target} {
    global aspect_tolerance
    set wanted [dict get $target aspect]
    if {$wanted eq ""} return
    set die [[ord::get_db_block] getDieArea]
    set aspect [expr {double([$die dx]) / [$die dy]}]
    judge design/aspect [expr {abs($aspect - $wanted) <= $aspect_tolerance}] \
        [format "%.3f against %.2f" $aspect $wanted]
}

proc pin_edge {box die} {
    set edges {}
    if {[$box yMax] >= [$die yMax]} { lappend edges top }
    if {[$box yMin] <= [$die yMin]} { lappend edges bottom }
    if {[$box xMin] <= [$die xMin]} { lappend edges left }
    if {[$box xMax] >= [$die xMax]} { lappend edges right }
    return $edges
}

proc check_pins {target} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set top [layer_level [dict get $target top_layer]]
    set wrong {}
    set count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set rows {}
        foreach row [dict get $target pins] {
            foreach pattern [lindex $row 2] {
                if {[string match $pattern $name]} {
                    lappend rows $row
                    break
                }
            }
        }
        incr count
        if {[llength $rows] != 1} {
            lappend wrong "$name matches [llength $rows] edges"
            continue
        }
        lassign [lindex $rows 0] edge layers
        set pins [$bterm getBPins]
        if {![llength $pins]} {
            lappend wrong "$name has no pin"
            continue
        }
        foreach pin $pins {
            if {[$pin getPlacementStatus] eq "NONE"} {
                lappend wrong "$name is not placed"
            }
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {$layer ni $layers} {
                    lappend wrong "$name on $layer"
                }
                if {[layer_level $layer] > $top} {
                    lappend wrong "$name above [dict get $target top_layer]"
                }
                if {$edge ni [pin_edge $box $die]} {
                    lappend wrong "$name off the $edge edge"
                }
            }
        }
    }
    judge design/pins [expr {![llength $wrong] && $count}] \
        [expr {[llength $wrong] ? "[llength $wrong] wrong, such as [lindex $wrong 0]" : "$count signal pins on their edges and layers"}]
}

proc check_keepouts {target} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set macros {}
    set outside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} {
            lappend macros $inst
            continue
        }
        if {![$inst isPlaced]} {
            lappend outside "[$inst getName] unplaced"
            continue
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            lappend outside [$inst getName]
        }
    }
    judge design/cells_in_core [expr {![llength $outside]}] \
        [expr {[llength $outside] ? "[llength $outside] outside, such as [lindex $outside 0]" : "every cell inside the core"}]

    set orients [dict create {*}[concat {*}[dict get $target macros]]]
    set wrong {}
    foreach macro $macros {
        set master [[$macro getMaster] getName]
        if {![dict exists $orients $master]} {
            lappend wrong "$master is no macro of this level"
        } elseif {[$macro getOrient] ni [dict get $orients $master]} {
            lappend wrong "[$macro getName] in [$macro getOrient]"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
            lappend wrong "[$macro getName] is not fixed"
        }
    }
    judge design/macro_orientation [expr {![llength $wrong]}] \
        [expr {[llength $wrong] ? [lindex $wrong 0] : "[llength $macros] macros"}]

    # Cells in a macro's halo, or over a macro
    set crowded {}
    foreach macro $macros {
        set box [$macro getBBox]
        set halo [$macro getHalo]
        set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
        if {$halo ne "NULL"} {
            set x0 [expr {$x0 - [$halo xMin]}]; set y0 [expr {$y0 - [$halo yMin]}]
            set x1 [expr {$x1 + [$halo xMax]}]; set y1 [expr {$y1 + [$halo yMax]}]
        }
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
            set cell [$inst getBBox]
            if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
                lappend crowded "[$inst getName] at [$macro getName]"
            }
        }
    }
    judge design/keepouts [expr {![llength $crowded]}] \
        [expr {[llength $crowded] ? "[llength $crowded] cells, such as [lindex $crowded 0]" : "no cell in a macro or its halo"}]
}

proc check_layers {target} {
    set block [ord::get_db_block]
    set top [layer_level [dict get $target top_layer]]
    set supply [layer_level [dict get $target supply_layer]]
    # A DEF holds no routing layers; the settings stand for them then.
    if {[$block getMaxRoutingLayer] > 0} {
        judge design/routing_layers [expr {[$block getMaxRoutingLayer] == $top}] \
            "highest routing layer M[$block getMaxRoutingLayer]"
    } else {
        puts [format "info  %-28s %s" design/routing_layers "not held in a DEF"]
    }
    set high {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia]} continue
                    set layer [$wire getTechLayer]
                    if {[$layer getRoutingLevel] > $supply} {
                        lappend high "[$net getName] on [$layer getName]"
                    }
                }
            }
        }
    }
    judge design/supply_layers [expr {![llength $high]}] \
        [expr {[llength $high] ? [lindex $high 0] : "grid up to [dict get $target supply_layer]"}]
}

# The scan successors of a net: SI pins and the chain's output port,
# through buffers and inverters that repairs may have put between.
proc scan_next {net out_port seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found $inst
        } elseif {[[$inst getMaster] isBlock] && [[$iterm getMTerm] getName] eq "scan_in"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_next [$output getNet] $out_port $seen]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} {
            lappend found port:$out_port
        }
    }
    return $found
}

proc check_scan {target} {
    global scan_ordered
    set block [ord::get_db_block]
    set first_stages [dict get $target first_stages]
    foreach group $scan_ordered {
        if {[llength $group] > 1} {
            lappend first_stages [lindex $group 0]
        }
    }
    set visited {}
    foreach chain [dict get $target chains] {
        lassign $chain in_port out_port
        set bterm [$block findBTerm $in_port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            judge scan/$in_port 0 "no port or net"
            continue
        }
        set net [$bterm getNet]
        set length 0
        set last ""
        set problem ""
        while {1} {
            set next [scan_next $net $out_port {}]
            if {[llength $next] != 1} {
                set problem "[llength $next] successors after [expr {$last eq {} ? $in_port : [$last getName]}]"
                break
            }
            set next [lindex $next 0]
            if {$next eq "port:$out_port"} break
            if {[dict exists $visited $next]} {
                set problem "[$next getName] is in two chains or a loop"
                break
            }
            dict set visited $next 1
            incr length
            set last $next
            set output [expr {[[$next getMaster] isBlock] ? "scan_out" : "QN"}]
            set net [[$next findITerm $output] getNet]
            if {$net eq "NULL"} {
                set problem "[$next getName] has no $output net"
                break
            }
        }
        if {$problem eq "" && $last ne ""} {
            foreach pattern $first_stages {
                if {[string match $pattern [$last getName]]} {
                    set problem "ends on the first synchronizer stage [$last getName]"
                }
            }
        }
        judge scan/$in_port [expr {$problem eq "" && $length > 0}] \
            [expr {$problem eq "" ? "$length flops to $out_port" : $problem}]
    }

    set plain {}
    set unchained {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
            lappend plain [$inst getName]
        } elseif {[string match SDF* $master] && ![dict exists $visited $inst]} {
            lappend unchained [$inst getName]
        }
    }
    judge scan/full_scan [expr {![llength $plain] && ![llength $unchained]}] \
        [expr {[llength $plain] || [llength $unchained] ? "[llength $plain] plain and [llength $unchained] unchained flops" : "every scan flop in a chain"}]
}

#------------------------------------------------------------------------------
# Run
#------------------------------------------------------------------------------

# CHECK_DESIGN may name another placed .odb or .def, and CHECK_FLOORPLAN the
# DEF of the last stage before placement. The exit code is 1 on a miss and 2
# when the check cannot run.

if {[catch {
    set level $::env(LEVEL)
    set build build/$level
    set design    [expr {[info exists ::env(CHECK_DESIGN)]    ? $::env(CHECK_DESIGN)    : "$build/6_place.odb"}]
    set floorplan [expr {[info exists ::env(CHECK_FLOORPLAN)] ? $::env(CHECK_FLOORPLAN) : "$build/3_pdn.def"}]
    if {![dict exists $targets $level]} {
        error "no targets for $level"
    }
    set target [dict get $targets $level]
    source flow/$level/settings.tcl
    source scripts/utilization.tcl

    if {[file extension $design] eq ".def"} {
        set platform $::env(FLOW_HOME)/platforms/asap7
        read_lef $platform/lef/asap7_tech_1x_201209.lef
        read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
        read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
        read_lef $platform/lef/fakeregfile_128x64.lef
        foreach lef $macro_lefs {
            read_lef $lef
        }
        read_def $design
    } else {
        read_db $design
    }
    puts "floorplan check of $level on $design"

    check_settings $target
    check_utilization $target $floorplan
    check_aspect $target
    check_pins $target
    check_keepouts $target
    check_layers $target
    check_scan $target
} message]} {
    puts "FLOORPLAN CHECK CANNOT RUN: $message"
    exit 2
}

if {$misses} {
    puts "FLOORPLAN CHECK FAIL: $misses misses"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
exit 0
