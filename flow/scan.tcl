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

# A first stage that ends the chain swaps places with the last flop that is
# none.
proc end_off_first_stage {chain heads} {
    set last [expr {[llength $chain] - 1}]
    if {[lindex $chain $last] ni $heads} {
        return $chain
    }
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        if {[lindex $chain $index] ni $heads} {
            set other [lindex $chain $index]
            return [concat [lreplace $chain $index $index] [list $other]]
        }
    }
    error "scan: every flop of the chain is a first stage"
}

#------------------------------------------------------------------------------
# Order by clock leaf
#------------------------------------------------------------------------------

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc buffer_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The flops of a chain from its input port on, traced back from each SI pin
# through the buffers that stitching and repairs put on the hops.
proc scan_chain_flops {in_port} {
    set block [ord::get_db_block]
    set next {}
    foreach inst [scan_flops *] {
        set net [[$inst findITerm SI] getNet]
        while {$net ne "NULL"} {
            if {[llength [$net getBTerms]]} {
                dict lappend next [[lindex [$net getBTerms] 0] getName] $inst
                break
            }
            set driver [net_driver $net]
            if {$driver eq "NULL"} {
                error "scan: the SI net of [$inst getName] has no driver"
            }
            set master [[$driver getMaster] getName]
            if {[string match SDFH* $master]} {
                dict lappend next $driver $inst
                break
            }

            # Spare flops hold SI on a tie cell and join no chain.
            if {[string match TIE* $master]} {
                break
            }
            if {![is_buffer $master]} {
                error "scan: the SI pin of [$inst getName] is driven by [$driver getName] ($master)"
            }
            set net [buffer_input $driver]
        }
    }

    set chain {}
    set at $in_port
    while {[dict exists $next $at]} {
        set following [dict get $next $at]
        if {[llength $following] != 1} {
            error "scan: [llength $following] scan inputs follow [expr {$at eq $in_port ? $at : [$at getName]}]"
        }
        set at [lindex $following 0]
        if {$at in $chain} {
            error "scan: the chain from $in_port loops at [$at getName]"
        }
        lappend chain $at
    }
    return $chain
}

# Order the flops from the scan input as scan_order does, but leave no clock
# leaf until all of its flops are chained, so that a hop joins two flops of
# one leaf net wherever it can. Each list of ordered goes where its first
# flop stands. With the clock-tree ancestry of each leaf net, the next leaf
# is the nearest of those that share the most of the tree with the last one,
# so that a hop between leaves sees little of the derated clock paths that
# are not common to launch and capture.
proc scan_leaf_order {flops in_port bin ordered {ancestry {}}} {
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
        lappend items $members
    }
    foreach inst $flops {
        if {![dict exists $grouped $inst]} {
            lappend items [list $inst]
        }
    }

    set bins {}
    set leaves {}
    set places {}
    set index 0
    foreach members $items {
        lassign [inst_centre [lindex $members 0]] x y
        lappend places [list $x $y]
        dict lappend bins [list [expr {$x / $step}] [expr {$y / $step}]] $index
        set leaf [[[lindex $members 0] findITerm CLK] getNet]
        dict lappend leaves $leaf $index
        lappend keys $leaf
        incr index
    }

    set chain {}
    set leaf ""
    lassign [port_centre $block $in_port] at_x at_y
    for {set left [llength $items]} {$left > 0} {incr left -1} {
        set best -1
        if {$leaf ne "" && [llength [dict get $leaves $leaf]]} {
            foreach candidate [dict get $leaves $leaf] {
                lassign [lindex $places $candidate] x y
                set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $candidate
                    set best_distance $distance
                }
            }
        } else {
            set centre_x [expr {$at_x / $step}]
            set centre_y [expr {$at_y / $step}]
            for {set ring 0} {$best < 0 || $best_distance > ($ring - 1) * $step} {incr ring} {
                for {set bx [expr {$centre_x - $ring}]} {$bx <= $centre_x + $ring} {incr bx} {
                    for {set by [expr {$centre_y - $ring}]} {$by <= $centre_y + $ring} {incr by} {
                        if {max(abs($bx - $centre_x), abs($by - $centre_y)) != $ring} continue
                        if {![dict exists $bins [list $bx $by]]} continue
                        foreach candidate [dict get $bins [list $bx $by]] {
                            lassign [lindex $places $candidate] x y
                            set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                            if {$best < 0 || $distance < $best_distance} {
                                set best $candidate
                                set best_distance $distance
                            }
                        }
                    }
                }
            }
            if {$leaf ne "" && [dict size $ancestry]} {
                set line [dict get $ancestry $leaf]
                set closest -1
                set shared -1
                dict for {other members} $leaves {
                    if {![llength $members]} continue
                    set depth 0
                    foreach mine $line theirs [dict get $ancestry $other] {
                        if {$mine ne $theirs || $mine eq ""} break
                        incr depth
                    }
                    if {$depth < $shared} continue
                    foreach candidate $members {
                        lassign [lindex $places $candidate] x y
                        set distance [expr {abs($x - $at_x) + abs($y - $at_y)}]
                        if {$depth > $shared || $distance < $closest_distance} {
                            set closest $candidate
                            set closest_distance $distance
                            set shared $depth
                        }
                    }
                }
                set best $closest
            }
            set leaf [lindex $keys $best]
        }

        lassign [lindex $places $best] x y
        set key [list [expr {$x / $step}] [expr {$y / $step}]]
        set members [dict get $bins $key]
        set position [lsearch -exact $members $best]
        dict set bins $key [lreplace $members $position $position]
        set members [dict get $leaves $leaf]
        set position [lsearch -exact $members $best]
        dict set leaves $leaf [lreplace $members $position $position]

        set group [lindex $items $best]
        lappend chain {*}$group
        lassign [inst_centre [lindex $group end]] at_x at_y
    }
    return $chain
}

# The clock-tree cells above each leaf net of a chain, from the root down
proc scan_leaf_ancestry {chain} {
    set ancestry {}
    foreach inst $chain {
        set net [[$inst findITerm CLK] getNet]
        if {[dict exists $ancestry $net]} continue
        set line {}
        set above $net
        while {$above ne "NULL" && ![llength [$above getBTerms]]} {
            set driver [net_driver $above]
            if {$driver eq "NULL" || [llength $line] > 64} break
            set line [linsert $line 0 [$driver getName]]
            set clock_pin [$driver findITerm CLK]
            set above [expr {$clock_pin eq "NULL" ? [buffer_input $driver] : [$clock_pin getNet]}]
        }
        dict set ancestry $net $line
    }
    return $ancestry
}

proc scan_leaf_count {chain} {
    llength [lsort -unique [lmap inst $chain { [$inst findITerm CLK] getNet }]]
}

proc scan_leaf_hops {chain} {
    set count 0
    foreach from [lrange $chain 0 end-1] to [lrange $chain 1 end] {
        if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
            incr count
        }
    }
    return $count
}

# Wire a chain again in a new order of the same flops. The net that fed the
# first SI feeds the new first, and whatever read the old last QN towards
# the output port reads the new last. Hop buffers left unread go.
proc scan_restitch {in_port out_port old new} {
    set block [ord::get_db_block]
    if {[lsort $old] ne [lsort $new]} {
        error "scan: the new order of $in_port holds other flops"
    }

    set head [[[lindex $old 0] findITerm SI] getNet]
    set old_tail [[[lindex $old end] findITerm QN] getNet]

    # The output port hangs on the old tail's QN net, or on a buffer whose
    # input is reached from it through buffers. That buffer alone moves to
    # the new tail, since a buffer nearer the flop may also drive logic.
    set out_bterm [$block findBTerm $out_port]
    set port_net [$out_bterm getNet]
    set port_read [expr {$port_net eq $old_tail}]
    if {!$port_read} {
        set driver [net_driver $port_net]
        if {$driver eq "NULL" || ![is_buffer [[$driver getMaster] getName]] ||
            [llength [$port_net getITerms]] != 1} {
            error "scan: $out_port is not driven by a buffer of its own"
        }
        set net [buffer_input $driver]
        while {$net ne $old_tail} {
            set above [net_driver $net]
            if {$above eq "NULL" || ![is_buffer [[$above getMaster] getName]]} {
                error "scan: $out_port is not reached from the tail of $in_port"
            }
            set net [buffer_input $above]
        }
        set tail_reader [$driver findITerm A]
    }

    set released {}
    foreach inst $old {
        set si [$inst findITerm SI]
        lappend released [$si getNet]
        $si disconnect
    }

    set previous $head
    foreach inst $new {
        [$inst findITerm SI] connect $previous
        set qn [$inst findITerm QN]
        set previous [$qn getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$inst getName]_scan_q]
            $qn connect $previous
        }
    }

    if {$previous ne $old_tail} {
        if {$port_read} {
            $out_bterm disconnect
            $old_tail rename [[lindex $old end] getName]_scan_q
            $out_bterm connect $previous
            $previous rename $out_port
        } else {
            $tail_reader disconnect
            $tail_reader connect $previous
        }
    }

    # A net may go with the buffers of another, so each is found again by
    # its name.
    foreach name [lsort -unique [lmap net $released { $net getName }]] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            drop_unread_buffers $net
        }
    }
    return [llength $new]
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
