#==============================================================================
# scan.tcl
# Scan flop swap and chain stitching on the database
#==============================================================================

# The scan flop of the same drive and threshold, or empty for cells that have
# no twin.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> drive vt]} {
        return SDFHx${drive}_ASAP7_75t_$vt
    }
    return ""
}

# Buffers and inverters by the kit's names, delay and clock cells included.
proc is_buffer {master_name} {
    regexp {^(BUF|HB\d)} $master_name
}

proc is_inverter {master_name} {
    regexp {^(INV|CKINV)} $master_name
}

proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan: no master $name"
    }
    return $master
}

# Net of a port, made if the netlist left the port open.
proc port_net {block port} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "scan: no port $port"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
    }
    return $net
}

#------------------------------------------------------------------------------
# Swap
#------------------------------------------------------------------------------

# Replace every plain flop that has a twin, keep its name, place and nets,
# and tie its scan enable to the enable port. Returns the number swapped.
# SDFH has only QN, like the DFFHQN that it replaces, so the function stays,
# but each scan hop inverts: the QN of one flop feeds the SI of the next.
# Until the chains are stitched, SI reads the flop's own D net, so that no
# input floats and no check goes untimed in placement.
proc scan_swap_flops {enable_port} {
    set block [ord::get_db_block]
    set enable [port_net $block $enable_port]
    set swapped 0
    foreach inst [$block getInsts] {
        set twin [scan_twin [[$inst getMaster] getName]]
        if {$twin eq ""} continue

        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orient [$inst getOrient]

        odb::dbInst_destroy $inst
        set scan [odb::dbInst_create $block [find_master $twin] $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        if {[dict get $nets D] ne "NULL"} {
            [$scan findITerm SI] connect [dict get $nets D]
        }
        if {$status ne "NONE" && $status ne "UNPLACED"} {
            $scan setOrient $orient
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
        incr swapped
    }
    return $swapped
}

#------------------------------------------------------------------------------
# Stitch
#------------------------------------------------------------------------------

proc inst_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {block port} {
    set box [[$block findBTerm $port] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Scan flops whose names match one of the patterns, placed or not.
proc scan_flops {patterns} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend found $inst
                break
            }
        }
    }
    return $found
}

# Order the flops from the scan input, each time to the nearest flop left,
# found by rings of square bins around the last one. Each list in ordered
# names flops that must stay together and in that order (synchronizer
# stages), so that no chain ends on a first stage; the group goes where its
# first flop stands.
proc scan_order {flops in_port bin ordered} {
    set block [ord::get_db_block]
    set step [expr {round($bin * [$block getDbUnitsPerMicron])}]

    set grouped {}
    set items {}
    foreach group $ordered {
        set members [lmap name $group { $block findInst $name }]
        if {"NULL" in $members} {
            error "scan: a flop of group {$group} is missing"
        }
        foreach inst $members { dict set grouped $inst 1 }
        lappend items [list {*}[inst_centre [lindex $members 0]] $members]
    }
    foreach inst $flops {
        if {[dict exists $grouped $inst]} continue
        lappend items [list {*}[inst_centre $inst] [list $inst]]
    }

    set bins {}
    set index 0
    foreach item $items {
        lassign $item x y
        dict lappend bins [list [expr {$x / $step}] [expr {$y / $step}]] $index
        incr index
    }

    set chain {}
    lassign [port_centre $block $in_port] at_x at_y
    for {set left [llength $items]} {$left > 0} {incr left -1} {
        set centre_x [expr {$at_x / $step}]
        set centre_y [expr {$at_y / $step}]
        set best -1
        for {set ring 0} {$best < 0 || $best_distance > ($ring - 1) * $step} {incr ring} {
            for {set bx [expr {$centre_x - $ring}]} {$bx <= $centre_x + $ring} {incr bx} {
                for {set by [expr {$centre_y - $ring}]} {$by <= $centre_y + $ring} {incr by} {
                    if {max(abs($bx - $centre_x), abs($by - $centre_y)) != $ring} continue
                    if {![dict exists $bins [list $bx $by]]} continue
                    foreach candidate [dict get $bins [list $bx $by]] {
                        lassign [lindex $items $candidate] x y
                        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                        if {$best < 0 || $distance < $best_distance} {
                            set best $candidate
                            set best_distance $distance
                            set best_bin [list $bx $by]
                        }
                    }
                }
            }
        }
        set members [dict get $bins $best_bin]
        dict set bins $best_bin [lreplace $members [lsearch -exact $members $best] [lsearch -exact $members $best]]
        lassign [lindex $items $best] at_x at_y group
        lappend chain {*}$group
        lassign [inst_centre [lindex $group end]] at_x at_y
    }
    return $chain
}

# Placement repairs may have buffered the D nets that the scan inputs held
# on to, and the tie cell of the scan output. Buffers and ties left without
# a reader go, back to the first net that is still read.
proc drop_unread_buffers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return
        }
        set master [[$driver getMaster] getName]
        if {[string match TIE* $master]} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            return
        }
        if {![is_buffer $master] && ![is_inverter $master]} {
            return
        }
        set input NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set input [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $input
    }
}

# Wire one chain: the input port to the first SI, each QN to the next SI and
# the last QN to the output port, whose tie cell goes. Returns the length.
proc scan_stitch {in_port out_port chain} {
    set block [ord::get_db_block]
    if {![llength $chain]} {
        error "scan: chain $in_port to $out_port has no flops"
    }

    set previous [port_net $block $in_port]
    foreach inst $chain {
        set si [$inst findITerm SI]
        set held [$si getNet]
        $si disconnect
        if {$held ne "NULL"} {
            drop_unread_buffers $held
        }
        $si connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $qn connect $previous
        }
    }

    set out_bterm [$block findBTerm $out_port]
    set old [$out_bterm getNet]
    $out_bterm disconnect
    if {$old ne "NULL"} {
        drop_unread_buffers $old
    }
    $out_bterm connect $previous
    $previous rename $out_port
    return [llength $chain]
}

# A buffer beside each flop whose next scan input lies farther than limit
# um, so that the long hop does not load the flop's functional output.
# Returns the number of buffers.
proc scan_hop_buffers {chain limit buffer_cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        lassign [inst_centre $from] from_x from_y
        lassign [inst_centre $to] to_x to_y
        if {abs($to_x - $from_x) + abs($to_y - $from_y) <= $limit * $dbu} continue
        insert_buffer -buffer_cell $buffer_cell \
            -load_pins [get_pins [$to getName]/SI] \
            -location [list [expr {double($from_x) / $dbu}] [expr {double($from_y) / $dbu}]] \
            -buffer_name scan_hop -net_name scan_hop
        incr count
    }
    return $count
}

#------------------------------------------------------------------------------
# Enable tree
#------------------------------------------------------------------------------

# Enable pins behind the port, through the buffers and inverter pairs that
# earlier repairs put on the net. Those cells go, and the pins move back onto
# the port's net, which is right only where they saw the enable upright.
proc scan_enable_loads {net {inverted 0}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [[$inst getMaster] getName]
        if {![is_buffer $name] && ![is_inverter $name]} {
            if {$inverted} {
                error "scan: [$inst getName] sees the enable inverted"
            }
            lappend loads $iterm
            continue
        }
        set flip [expr {[is_inverter $name] ? !$inverted : $inverted}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set inner [$output getNet]
                lappend loads {*}[scan_enable_loads $inner $flip]
                odb::dbNet_destroy $inner
            }
        }
        odb::dbInst_destroy $inst
    }
    return $loads
}

# One buffer for the enable pins in each tile of a square grid, at their
# centre. The port then drives the tile buffers, and repair_design buffers
# that net further if its limits ask. Returns the number of buffers.
proc scan_enable_tree {enable_port buffer_cell tile} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set step [expr {round($tile * $dbu)}]
    set net [port_net $block $enable_port]

    set tiles {}
    foreach iterm [scan_enable_loads $net] {
        if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
        }
        lassign [inst_centre [$iterm getInst]] x y
        set key [list [expr {$x / $step}] [expr {$y / $step}]]
        dict lappend tiles $key [list $iterm $x $y]
    }

    set count 0
    dict for {key loads} $tiles {
        set pins {}
        set sum_x 0
        set sum_y 0
        foreach load $loads {
            lassign $load iterm x y
            lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            incr sum_x $x
            incr sum_y $y
        }
        set centre [list [expr {double($sum_x) / [llength $loads] / $dbu}] \
                         [expr {double($sum_y) / [llength $loads] / $dbu}]]
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre \
            -buffer_name ${enable_port}_tile -net_name ${enable_port}_tile
        incr count
    }
    return $count
}
