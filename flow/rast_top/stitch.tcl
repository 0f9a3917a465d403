#==============================================================================
# stitch.tcl
# Top scan chains through lanes and by clock domain
#==============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/rast_top/strip.tcl

load_stage 4_gplace
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Scan outputs
#------------------------------------------------------------------------------

# The RTL ties every scan output low, and synthesis put buffers between the
# tie cells and the ports. Each port is cut free, and the cells that drove
# it alone are removed back to the tie.
proc free_output_port {port} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    $bterm disconnect
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver "NULL"
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads || $driver eq "NULL"} break
        set name [[$driver getMaster] getName]
        if {![is_buffer $name] && ![is_inverter $name] && ![string match TIE* $name]} {
            error "scan: $port is driven by [$driver getName], not by a constant"
        }
        set next "NULL"
        if {![string match TIE* $name]} {
            set next [[$driver findITerm A] getNet]
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $next
    }
}

foreach chain $scan_chains {
    free_output_port [lindex $chain 1]
}

#------------------------------------------------------------------------------
# Lane chains
#------------------------------------------------------------------------------

# A lane's chain runs through the lane alone: its scan input comes straight
# from the port, and its scan output drives the output port.
set clock_chains {}
foreach chain $scan_chains {
    lassign $chain in_port out_port through
    set lane [$block findInst $through]
    if {$lane eq "NULL"} {
        lappend clock_chains $chain
        continue
    }

    # Repairs may have buffered the long wire from the south edge.
    set net [[$lane findITerm scan_in] getNet]
    while {[llength [$net getBTerms]] == 0} {
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]]} break
        set net [[$driver findITerm A] getNet]
    }
    if {$net ne [port_net $block $in_port]} {
        error "stitch: [$lane getName] scan_in is not on $in_port"
    }

    # Synthesis leaves the lane's scan output on a net of its own.
    set lane_out [$lane findITerm scan_out]
    set dangling [$lane_out getNet]
    if {$dangling ne "NULL"} {
        if {[llength [$dangling getITerms]] != 1 || [llength [$dangling getBTerms]]} {
            error "stitch: [$lane getName] scan_out is already connected"
        }
        $lane_out disconnect
        odb::dbNet_destroy $dangling
    }
    set out_net [odb::dbNet_create $block $out_port]
    $lane_out connect $out_net
    [$block findBTerm $out_port] connect $out_net
    puts "scan chain $in_port to $out_port: [$lane getName]"
}

#------------------------------------------------------------------------------
# Flops by clock domain
#------------------------------------------------------------------------------

# The top's own flops split by the clock that reaches them through the
# clock gates.
proc domain_flops {clock} {
    set block [ord::get_db_block]
    set found {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend found $inst
        }
    }
    return $found
}

#------------------------------------------------------------------------------
# Synchronizers
#------------------------------------------------------------------------------

# What drives a flop's D through buffers and inverters alone: {flop INST},
# {port BTERM}, or {} where logic lies between.
proc d_source {inst} {
    set net [[$inst findITerm D] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [list port $bterm]
        }
        set driver "NULL"
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return {}
        }
        set name [[$driver getMaster] getName]
        if {[string match SDFH* $name]} {
            return [list flop $driver]
        }
        if {![is_buffer $name] && ![is_inverter $name]} {
            return {}
        }
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# A first stage takes its D straight from a flop of another clock (a key of
# other_flops), or from a port that no clock times, such as a reset pin.
# Its followers are the flops that it alone drives. The stages stay
# together and in order in the chain, so that a first stage feeds only the
# next stage.
proc sync_groups {flops other_flops} {
    set followers {}
    set heads {}
    foreach inst $flops {
        lassign [d_source $inst] kind source
        switch -- $kind {
            flop {
                if {[dict exists $other_flops $source]} {
                    lappend heads $inst
                } else {
                    dict lappend followers $source $inst
                }
            }
            port {
                set ends [find_timing_paths -to [get_pins [$inst getName]/D] -path_delay max]
                if {![llength $ends] || [get_property [lindex $ends 0] startpoint_clock] eq ""} {
                    lappend heads $inst
                }
            }
        }
    }
    set groups {}
    foreach head $heads {
        set group [list [$head getName]]
        set tail $head
        while {[dict exists $followers $tail] && [llength [dict get $followers $tail]] == 1} {
            set tail [dict get $followers $tail]
            lappend group [$tail getName]
        }
        lappend groups $group
    }
    list $groups $heads
}

#------------------------------------------------------------------------------
# Clock domain chains
#------------------------------------------------------------------------------

# The synchronizer groups are written out for the floorplan check, which
# holds that no chain ends on a first stage.
set all_flops [scan_flops *]
set groups_file [open $build/5_stitch.sync_groups.txt w]
foreach chain $clock_chains {
    lassign $chain in_port out_port clock
    set flops [domain_flops $clock]
    set own {}
    foreach inst $flops {
        dict set own $inst 1
    }
    set other_flops {}
    foreach inst $all_flops {
        if {![dict exists $own $inst]} {
            dict set other_flops $inst 1
        }
    }
    lassign [sync_groups $flops $other_flops] groups heads
    foreach group $groups {
        puts $groups_file [list $in_port {*}$group]
    }
    set order [scan_order $flops $in_port $scan_bin $groups]
    set order [end_off_first_stage $order $heads]
    set length [scan_stitch $in_port $out_port $order]
    set hops [scan_hop_buffers $order $scan_hop_limit $scan_hop_buffer]
    puts "scan chain $in_port to $out_port: $length flops on $clock, [llength $groups] synchronizer groups, $hops hop buffers"
}
close $groups_file

set open [lmap inst [scan_flops *] {
    expr {[[$inst findITerm SI] getNet] eq "NULL" ? [$inst getName] : [continue]}
}]
if {[llength $open]} {
    error "stitch: [llength $open] scan flops in no chain, such as [lindex $open 0]"
}

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------

set buffers [scan_enable_tree scan_en $scan_enable_buffer $scan_enable_tile]
puts "scan enable tree: $buffers tile buffers"

# A lane's enable pin lies on its strip edge, not at its centre, where the
# tree put the buffer that serves it alone.
set dbu [$block getDbUnitsPerMicron]
foreach lane [top_lanes] {
    set net [[$lane findITerm scan_en] getNet]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set buffer [$iterm getInst]
        if {[llength [$net getITerms]] == 2 && [is_buffer [[$buffer getMaster] getName]]} {
            set box [[$lane findITerm scan_en] getBBox]
            $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        }
    }
}

# The tile buffers spread over the whole die. A second level of buffers,
# one for each region of the die, keeps the port's own net short, where
# repairs would otherwise string buffers along it.
set port_net [port_net $block scan_en]
set regions {}
set step [expr {round($scan_enable_region * $dbu)}]
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [inst_centre [$iterm getInst]] x y
    dict lappend regions [list [expr {$x / $step}] [expr {$y / $step}]] [list $iterm $x $y]
}
set region_buffers 0
dict for {key loads} $regions {
    if {[llength $loads] < 2} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $loads {
        lassign $load iterm x y
        lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        incr sum_x $x
        incr sum_y $y
    }
    insert_buffer -buffer_cell $scan_enable_region_buffer -load_pins $pins \
        -location [list [expr {double($sum_x) / [llength $loads] / $dbu}] [expr {double($sum_y) / [llength $loads] / $dbu}]] \
        -buffer_name scan_en_region -net_name scan_en_region
    incr region_buffers
}
puts "scan enable regions: $region_buffers buffers"

detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_top_utilization $build/5_stitch.utilization.rpt
save_stage 5_stitch
