#==============================================================================
# floorplan_check.tcl
# Floorplan, pin, layer and scan targets of a level
#==============================================================================

#------------------------------------------------------------------------------
# Targets
#------------------------------------------------------------------------------

# Port patterns per edge: edge, layers, patterns. A port must match exactly
# one row. Partitions are hardened levels placed here. No chain may end on a
# synchronizer's first stage: those match a first_stages pattern, or lead a
# group of the file that the stitch stage writes (sync_groups).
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
        channel_max     {}
        first_stages    {}
        sync_groups     {}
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
        channel_max     10.0
        first_stages    {*/stage1*}
        sync_groups     5_stitch.sync_groups.txt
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
    # Port names such as scan_in[0] come back braced from lrange, so the
    # ends are compared as plain strings.
    set ends   [lsort [lmap chain $scan_chains { join [lrange $chain 0 1] " to " }]]
    set wanted [lsort [lmap chain [dict get $target chains] { join $chain " to " }]]
    set extra   [lmap end $ends { expr {$end in $wanted ? [continue] : $end} }]
    set missing [lmap end $wanted { expr {$end in $ends ? [continue] : $end} }]
    judge settings/scan_chains [expr {$ends eq $wanted}] \
        [expr {$ends eq $wanted ? "[llength $ends] chains" :
               "[llength $missing] missing, such as [lindex $missing 0], [llength $extra] extra"}]
    if {[info exists ::pin_edge]} {
        set row [lindex [dict get $target pins] 0]
        judge settings/pins [expr {[llength [dict get $target pins]] == 1 && $::pin_edge eq [lindex $row 0] && $::pin_layer in [lindex $row 1]}] \
            "$::pin_edge edge on $::pin_layer"
    }
}

# A DEF holds no core area, and the one read back is the outline of the
# rows, which stop at the macros. The core then takes in the macros too.
proc core_um2 {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x0 [$core xMin]; set y0 [$core yMin]; set x1 [$core xMax]; set y1 [$core yMax]
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]; set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]; set y1 [expr {max($y1, [$box yMax])}]
    }
    expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}
}

# Starting utilization: the cells of the floorplan DEF, which holds the
# netlist with its scan flops, taps and grid, over the placed core. The
# project's own figures are used, with the partitions out of both.
proc check_utilization {target floorplan} {
    global utilization_tolerance
    set db [ord::get_db]
    set channel [open $floorplan]
    set text [read $channel]
    close $channel
    # A DEF cut short after its components would still give a figure.
    if {![regexp {\nEND DESIGN\s*$} $text]} {
        error "$floorplan is cut short, it does not end with END DESIGN"
    }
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
    if {![llength $masters]} {
        error "$floorplan has no cells"
    }

    set partitions [dict get $target partitions]
    set core_um2 [core_um2]
    set figures [area_figures $masters $core_um2 $partitions]
    set start_pct [dict get $figures utilization_pct]
    set wanted [dict get $target utilization_pct]
    judge design/start_utilization [expr {abs($start_pct - $wanted) <= $utilization_tolerance}] \
        [format "%.2f%% against %.1f%% +- %.1f" $start_pct $wanted $utilization_tolerance]
    if {[llength $partitions]} {
        puts [format "info  %-28s %.1f um2 of cells and macros in %.1f um2 outside the partitions" \
            design/start_area [expr {[dict get $figures cell_um2] + [dict get $figures tap_um2] + [dict get $figures macro_um2]}] \
            [dict get $figures free_um2]]
    }
    set placed_masters [lmap inst [[ord::get_db_block] getInsts] { $inst getMaster }]
    set placed [dict get [area_figures $placed_masters $core_um2 $partitions] utilization_pct]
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

# Every partition's pins face the middle of the die, where the strip
# between the rows lies, and plain channels between neighbours in a row stay
# within their limit.
proc check_partitions {target} {
    set names [dict get $target partitions]
    if {![llength $names]} return
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set die_middle [expr {([$die yMin] + [$die yMax]) / 2.0}]

    set found {}
    set facing_away {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $names} continue
        lappend found $inst
        set box [$inst getBBox]
        set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set sum 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} continue
            set pin [$iterm getBBox]
            set sum [expr {$sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
            incr count
        }
        if {!$count || ($sum / $count - $middle) * ($die_middle - $middle) <= 0} {
            lappend facing_away "[$inst getName] in [$inst getOrient]"
        }
    }
    judge design/partitions [expr {[llength $found] > 0}] "[llength $found] of [join $names {, }]"
    judge design/partition_pins [expr {[llength $found] && ![llength $facing_away]}] \
        [expr {[llength $facing_away] ? "[llength $facing_away] face away from the strip, such as [lindex $facing_away 0]" :
               "every partition's pins face the strip"}]

    set limit [dict get $target channel_max]
    if {$limit eq "" || [llength $found] < 2} return
    set rows {}
    foreach inst $found {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set widths {}
    dict for {y spans} $rows {
        set spans [lsort -integer -index 0 $spans]
        foreach left [lrange $spans 0 end-1] right [lrange $spans 1 end] {
            lappend widths [um [expr {[lindex $right 0] - [lindex $left 1]}]]
        }
    }
    if {![llength $widths]} return
    set widest [tcl::mathfunc::max {*}$widths]
    set narrowest [tcl::mathfunc::min {*}$widths]
    judge design/channels [expr {$widest <= $limit && $narrowest >= 0}] \
        [format "%.3f to %.3f um against at most %.1f um" $narrowest $widest $limit]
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

# The scan successors of a net: SI pins, the scan inputs of partitions and
# the chain's output port, through buffers and inverters that repairs may
# have put between.
proc scan_next {net out_port partitions seen} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            lappend found $inst
        } elseif {$master in $partitions && $pin eq "scan_in"} {
            lappend found $inst
        } elseif {[regexp {^(BUF|HB\d|INV|CKINV)} $master]} {
            if {[dict exists $seen $inst]} continue
            dict set seen $inst 1
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[scan_next [$output getNet] $out_port $partitions $seen]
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

# Synchronizer groups, each a list of flop names from the first stage on:
# those of the settings, and those that the stitch stage found and wrote as
# lines of chain input and flop names. A level that names the file must
# have it.
proc sync_groups {target build} {
    global scan_ordered
    set groups {}
    foreach group $scan_ordered {
        lappend groups [list "" {*}$group]
    }
    set file [dict get $target sync_groups]
    if {$file eq ""} {
        return $groups
    }
    if {![file exists $build/$file]} {
        error "no synchronizer groups in $build/$file"
    }
    set channel [open $build/$file]
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq ""} continue
        if {[llength $line] < 2} {
            close $channel
            error "$build/$file: no flops in {$line}"
        }
        lappend groups $line
    }
    close $channel
    if {![llength $groups]} {
        error "$build/$file holds no groups"
    }
    return $groups
}

proc check_scan {target build} {
    set block [ord::get_db_block]
    set partitions [dict get $target partitions]
    set patterns [dict get $target first_stages]
    set groups [sync_groups $target $build]
    set heads {}
    foreach group $groups {
        dict set heads [lindex $group 1] 1
    }

    set visited {}
    set position {}
    foreach chain [dict get $target chains] {
        lassign $chain in_port out_port
        set bterm [$block findBTerm $in_port]
        if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
            judge scan/$in_port 0 "no port or net"
            continue
        }
        set net [$bterm getNet]
        set flops 0
        set through {}
        set last ""
        set problem ""
        while {1} {
            set next [scan_next $net $out_port $partitions {}]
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
            dict set position [$next getName] [list $in_port [dict size $visited]]
            set last $next

            # A partition's own check follows its chain inside, so the
            # trace goes on from its scan output.
            if {[[$next getMaster] getName] in $partitions} {
                lappend through [$next getName]
                set output scan_out
            } else {
                incr flops
                set output QN
            }
            set net [[$next findITerm $output] getNet]
            if {$net eq "NULL"} {
                set problem "[$next getName] has no $output net"
                break
            }
        }
        if {$problem eq "" && $last ne ""} {
            set name [$last getName]
            if {[dict exists $heads $name]} {
                set problem "ends on the first synchronizer stage $name"
            }
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set problem "ends on the first synchronizer stage $name"
                }
            }
        }
        set detail [expr {[llength $through] ? "through [join $through {, }]" : "$flops flops"}]
        if {$flops && [llength $through]} {
            set detail "$flops flops and $detail"
        }
        judge scan/$in_port [expr {$problem eq "" && $last ne ""}] \
            [expr {$problem eq "" ? "$detail to $out_port" : $problem}]
    }

    # The stages of a synchronizer follow one another in one chain, so that
    # a first stage drives only the next stage.
    set split {}
    foreach group $groups {
        set in_port [lindex $group 0]
        set names [lrange $group 1 end]
        set first [expr {[dict exists $position [lindex $names 0]] ? [dict get $position [lindex $names 0]] : {}}]
        if {$first eq ""} {
            lappend split "[lindex $names 0] is in no chain"
            continue
        }
        if {$in_port ne "" && [lindex $first 0] ne $in_port} {
            lappend split "[lindex $names 0] is not on $in_port"
        }
        set index 0
        foreach name $names {
            set expected [list [lindex $first 0] [expr {[lindex $first 1] + $index}]]
            if {![dict exists $position $name] || [dict get $position $name] ne $expected} {
                lappend split "$name does not follow [lindex $names [expr {$index - 1}]]"
                break
            }
            incr index
        }
    }
    if {[llength $groups]} {
        judge scan/sync_groups [expr {![llength $split]}] \
            [expr {[llength $split] ? "[llength $split] broken, such as [lindex $split 0]" : "[llength $groups] groups in order"}]
    }

    # Spare flops hold their clock on a tie cell and join no chain.
    set plain {}
    set unchained {}
    set spares 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match DHL* $master] || [string match DLL* $master]} {
            lappend plain [$inst getName]
        } elseif {[string match SDF* $master] && ![dict exists $visited $inst]} {
            set clock [[$inst findITerm CLK] getNet]
            set tied 0
            if {$clock ne "NULL"} {
                foreach iterm [$clock getITerms] {
                    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
                        set tied 1
                    }
                }
            }
            if {$tied} {
                incr spares
            } else {
                lappend unchained [$inst getName]
            }
        }
    }
    judge scan/full_scan [expr {![llength $plain] && ![llength $unchained]}] \
        [expr {[llength $plain] || [llength $unchained] ? "[llength $plain] plain and [llength $unchained] unchained flops" : "every scan flop in a chain, $spares spare flops with a tied clock left out"}]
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
    check_partitions $target
    check_layers $target
    check_scan $target $build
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
