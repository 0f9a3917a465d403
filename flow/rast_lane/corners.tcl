#==============================================================================
# corners.tcl
# Fast corner and reports of the late stages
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

# The fast libraries join the slow ones that common.tcl read, and each
# corner gets a scene of its own, so that repairs see setup at SS and hold at
# FF together. Until the scenes are defined the timer takes its delays from
# the libraries read last, so both are defined at once.
proc load_fast_corner {} {
    global libdir macro_views
    foreach file [corner_libraries FF] {
        read_liberty $file
    }
    set macro_libraries [concat $libdir/fakeregfile_128x64.lib $macro_views]
    define_scene ss -liberty [concat [corner_libraries SS] $macro_libraries]
    define_scene ff -liberty [concat [corner_libraries FF] $macro_libraries]
}

# Parasitics of the routed layout by the kit's rules, read for each corner
# on its own. A single read for both corners can leave hold at FF a few ps
# off sign-off.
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

# Paths, limits, clock and cell figures of a stage, written under build/LEVEL
# and summed up in STAGE.summary.rpt
proc report_stage {stage} {
    global build
    set reports $build/$stage

    report_checks -path_delay max -scenes ss -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                       > $reports.setup.rpt
    report_checks -path_delay min -scenes ff -group_path_count 20 -format full_clock_expanded \
        -fields {slew cap input_pins fanout} -digits 1                       > $reports.hold.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators     > $reports.drv.rpt
    report_clock_skew -scenes ss -digits 1                                   > $reports.clock.rpt
    report_clock_skew -scenes ff -digits 1                                   >> $reports.clock.rpt
    report_clock_latency -scenes ss -digits 1                                >> $reports.clock.rpt
    report_clock_latency -scenes ff -digits 1                                >> $reports.clock.rpt
    report_cell_usage -verbose                                               > $reports.cells.rpt

    set text ""
    foreach row [corner_slacks] {
        lassign $row scene check wns tns
        append text [format "%-16s %12.1f\n" ${check}_wns_${scene}_ps $wns]
        append text [format "%-16s %12.1f\n" ${check}_tns_${scene}_ps $tns]
    }
    foreach scene {ss ff} {
        append text [format "%-16s %12.1f\n" clock_mean_${scene}_ps [mean_clock_arrival clk $scene]]
    }
    foreach {name value} [report_utilization $reports.utilization.rpt] {
        if {[string is integer $value]} {
            append text [format "%-16s %12d\n" $name $value]
        } else {
            append text [format "%-16s %12.2f\n" $name $value]
        }
    }

    set channel [open $reports.summary.rpt w]
    puts -nonewline $channel $text
    close $channel
    puts "$stage summary"
    puts -nonewline $text
}
