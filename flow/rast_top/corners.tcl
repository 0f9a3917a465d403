#==============================================================================
# corners.tcl
# Top corners, lane views and late-stage reports
#==============================================================================

#------------------------------------------------------------------------------
# Corners
#------------------------------------------------------------------------------

# Cell libraries of one kit corner (SS, TT or FF), both thresholds
proc corner_libraries {kit_corner} {
    global libdir
    set files {}
    foreach vt {LVT SLVT} {
        lappend files \
            $libdir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz \
            $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $libdir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $libdir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz \
            $libdir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
    }
    return $files
}

# The fast cells and the lanes' fast views join the slow ones that
# common.tcl read, and each corner is a scene of its own. The FF scene must
# take the lanes' FF view: with the SS view there, the lanes' clock-to-output
# would be the slow one and hide hold misses at their inputs. The SRAM has a
# typical view only, which both scenes share.
proc load_fast_corner {} {
    global libdir sram_master macro_views macro_fast_views
    foreach file [concat [corner_libraries FF] $macro_fast_views] {
        read_liberty $file
    }
    set sram_view $libdir/$sram_master.lib
    define_scene ss -liberty [concat [corner_libraries SS] $sram_view $macro_views]
    define_scene ff -liberty [concat [corner_libraries FF] $sram_view $macro_fast_views]
}

#------------------------------------------------------------------------------
# Constraints after the tree
#------------------------------------------------------------------------------

# Four APB write-data bits reach no register. Once budgets count from a
# reference pin, the timer takes such an input for an endpoint without a
# check, so their APB budget is taken off again here. The committed
# constraints still give it, and sign-off will list them the same way.
proc read_top_constraints {} {
    read_constraints 1
    set unused {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "INPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL" || ![llength [$net getITerms]]} {
            lappend unused [$bterm getName]
        }
    }
    foreach name $unused {
        if {![string match pwdata* $name]} {
            error "constraints: input $name reaches nothing"
        }
    }
    if {[llength $unused]} {
        unset_input_delay -clock pclk [get_ports $unused]
    }
}

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

# Read for each corner on its own, since a single read for both can leave
# hold at FF a few ps off sign-off.
proc read_corner_parasitics {spef} {
    foreach scene {ss ff} {
        read_spef -corner $scene $spef
    }
}

proc extract_corner_parasitics {spef} {
    global platform
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_corner_parasitics $spef
}

#------------------------------------------------------------------------------
# Clock arrivals
#------------------------------------------------------------------------------

# Mean of the early and late arrival of the rising core clock at a pin, in
# ps, or an empty string where the clock does not reach it
proc clock_arrival {pin scene} {
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc mean_of {values} {
    if {![llength $values]} {
        return 0.0
    }
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# The clock tree path tables of a lane view, {min|max {slews delays}}, read
# once for each view
proc clock_tree_tables {view} {
    global clock_tree_tables
    if {[info exists clock_tree_tables($view)]} {
        return $clock_tree_tables($view)
    }
    set channel [open $view]
    set lines [split [read $channel] \n]
    close $channel

    set templates {}
    set tables {}
    set template ""
    set kind ""
    set table ""
    foreach line $lines {
        if {[regexp {lu_table_template\((\w+)\)} $line -> template]} continue
        if {$template ne "" && [regexp {index_1\("([^"]*)"\)} $line -> index]} {
            dict set templates $template [split $index ,]
            set template ""
        }
        if {[regexp {timing_type : (min|max)_clock_tree_path} $line -> kind]} continue
        if {$kind ne "" && [regexp {cell_rise\((\w+)\)} $line -> table]} continue
        if {$kind ne "" && $table ne "" && [regexp {values\("([^"]*)"\)} $line -> values]} {
            dict set tables $kind [list $table [split $values ,]]
            set kind ""
            set table ""
        }
    }

    set found {}
    foreach kind {min max} {
        if {![dict exists $tables $kind]} {
            error "corners: no ${kind}_clock_tree_path in $view"
        }
        lassign [dict get $tables $kind] table values
        dict set found $kind [list [dict get $templates $table] $values]
    }
    set clock_tree_tables($view) $found
}

# The lane's own tree delay as its view states it: the mean of the shortest
# and longest clock tree path, looked up at the slew on the lane's clock pin.
proc lane_insertion {view slew} {
    set delays {}
    foreach {kind table} [clock_tree_tables $view] {
        lassign $table slews values
        set delay [lindex $values end]
        for {set i 1} {$i < [llength $slews]} {incr i} {
            set low  [lindex $slews [expr {$i - 1}]]
            set high [lindex $slews $i]
            if {$slew <= $high} {
                set share [expr {max(0.0, ($slew - $low) / ($high - $low))}]
                set first [lindex $values [expr {$i - 1}]]
                set delay [expr {$first + $share * ([lindex $values $i] - $first)}]
                break
            }
        }
        lappend delays $delay
    }
    mean_of $delays
}

# Mean arrivals at the lanes' clock pins, the lanes' registers (pin and
# view), the SRAM clock pins and the top's own registers, and the spread of
# the latter, in ps
proc clock_figures {scene} {
    global lane_master sram_master macro_views macro_fast_views
    set view [lindex $macro_views 0]
    if {$scene eq "ff"} {
        set view [lindex $macro_fast_views 0]
    }

    set lane_pins {}
    set insertion {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $lane_master"] -filter "is_clock"] {
        lappend lane_pins [clock_arrival $pin $scene]
        lappend insertion [lane_insertion $view [get_property $pin slew_max]]
    }
    set sram_pins {}
    foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "is_clock"] {
        lappend sram_pins [clock_arrival $pin $scene]
    }
    set registers {}
    foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} {
            lappend registers $arrival
        }
    }
    set registers [lsort -real $registers]
    set lane_pin [mean_of $lane_pins]
    list lane_pin $lane_pin \
         lane_registers [expr {$lane_pin + [mean_of $insertion]}] \
         sram_pin [mean_of $sram_pins] \
         top_registers [mean_clock_arrival clk $scene] \
         top_register_spread [expr {[lindex $registers end] - [lindex $registers 0]}]
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

# Worst and total negative slack of each corner and check, in ps
proc corner_slacks {} {
    set rows {}
    foreach scene {ss ff} {
        foreach {side check} {max setup min hold} {
            set wns [sta::worst_slack_scene [sta::find_scene $scene] $side]
            set tns [sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side]
            lappend rows [list $scene $check [sta::time_sta_ui $wns] [sta::time_sta_ui $tns]]
        }
    }
    return $rows
}

# Cells that hold repair put in, by their names
proc hold_buffer_count {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            incr count
        }
    }
    return $count
}

proc summary_line {name value} {
    if {[string is integer -strict $value]} {
        format "%-22s %12d\n" $name $value
    } else {
        format "%-22s %12.2f\n" $name $value
    }
}

# Paths, limits, clock and cell figures of a stage, written under build/LEVEL
# and summed up in STAGE.summary.rpt
proc report_stage {stage} {
    global build lane_master
    set reports $build/$stage

    report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                       > $reports.setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                       > $reports.hold.rpt
    report_checks -path_delay min -scenes ss -group_path_count 20 -digits 1  >> $reports.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators     > $reports.drv.rpt
    report_clock_skew -scenes ss -digits 1                                   > $reports.clock.rpt
    report_clock_skew -scenes ff -digits 1                                   >> $reports.clock.rpt
    report_clock_latency -scenes ss -digits 1 -include_internal_latency      >> $reports.clock.rpt
    report_clock_latency -scenes ff -digits 1 -include_internal_latency      >> $reports.clock.rpt
    report_cell_usage -verbose                                               > $reports.cells.rpt

    set text ""
    foreach row [corner_slacks] {
        lassign $row scene check wns tns
        append text [summary_line ${check}_wns_${scene}_ps $wns]
        append text [summary_line ${check}_tns_${scene}_ps $tns]
    }
    foreach scene {ss ff} {
        foreach {name value} [clock_figures $scene] {
            append text [summary_line clock_${name}_${scene}_ps $value]
        }
    }
    append text [summary_line hold_buffers [hold_buffer_count]]
    foreach {name value} [report_utilization $reports.utilization.rpt [list $lane_master]] {
        append text [summary_line $name $value]
    }

    set channel [open $reports.summary.rpt w]
    puts -nonewline $channel $text
    close $channel
    puts "$stage summary"
    puts -nonewline $text
}
