#==============================================================================
# check_sdc.tcl
# Standalone constraints against the committed ones
#==============================================================================

# The script serves twice. Under tclsh it compares, and each timing session
# runs it again in the layout tool with SDC_CHECK_FIGURES set.

set limit_ps 1.0
set levels   {rast_lane rast_top}
set modes    {func shift}
set corners  {ss ff}

#==============================================================================
# Timing session
#==============================================================================

proc session {} {
    foreach name {LEVEL CORNER SDC_FILE SDC_COMMITTED SDC_CHECK_FIGURES SDC_DATABASE SDC_SPEF FLOW_TIMING_HOOK} {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "check_sdc: $name is not set"
            exit 2
        }
    }
    set level     $::env(LEVEL)
    set corner    $::env(CORNER)
    set sdc       $::env(SDC_FILE)
    set committed $::env(SDC_COMMITTED)
    set figures   $::env(SDC_CHECK_FIGURES)
    set libdir    $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    set kit       [string toupper $corner]

    set database $::env(SDC_DATABASE)
    set spef     $::env(SDC_SPEF)
    set files    [list $sdc $database $spef $::env(FLOW_TIMING_HOOK)]
    if {$level eq "rast_top"} {
        set lane_view build/rast_lane/views/rast_lane_$corner.lib
        lappend files $lane_view
    }
    foreach file $files {
        if {![file exists $file]} {
            puts "check_sdc: missing $file"
            exit 2
        }
    }

    # Libraries of the corner
    foreach vt {LVT SLVT} {
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    read_liberty $libdir/fakeregfile_128x64.lib
    if {$level eq "rast_top"} {
        read_liberty $lane_view
    }

    # Order of the flow's timing sessions: constraints, parasitics, hook
    read_db $database
    if {$committed} {
        set ::clock_tree_built 1
    }
    read_sdc $sdc
    read_spef $spef
    source $::env(FLOW_TIMING_HOOK)

    set channel [open $figures.part w]
    foreach side {max min} {
        puts $channel [list worst $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    }
    set count 0
    foreach port [get_ports *] {
        if {[get_property $port is_clock]} continue
        set direction [get_property $port direction]
        if {$direction in {power ground}} continue
        if {$direction ni {input output}} {
            puts "check_sdc: port [get_full_name $port] is $direction"
            exit 2
        }
        puts $channel [list port $direction [get_full_name $port] \
            [get_property $port slack_max] [get_property $port slack_min]]
        incr count
    }
    close $channel
    if {!$count} {
        puts "check_sdc: no ports in $level"
        exit 2
    }
    file rename -force $figures.part $figures
    exit 0
}

if {[info exists ::env(SDC_CHECK_FIGURES)]} {
    session
}

#==============================================================================
# Comparison
#==============================================================================

proc usage {} {
    puts "usage: tclsh check_sdc.tcl --sdc FOLDER --report FILE --work FOLDER --database LEVEL=FILE --spef LEVEL=FILE ...\
        \[--case LEVEL.MODE.CORNER ...\]"
    exit 2
}

# The report keeps the reason too, so that an old table never stands.
proc cannot_run {message} {
    global report
    puts "check_sdc: ERROR $message"
    if {[info exists report] && $report ne ""} {
        file mkdir [file dirname $report]
        set channel [open $report w]
        puts $channel "check_sdc: ERROR $message"
        close $channel
    }
    exit 2
}

set sdc_folder ""
set report     ""
set work       ""
set cases      {}
set databases  {}
set spefs      {}
foreach {option value} $argv {
    switch -- $option {
        --sdc      { set sdc_folder $value }
        --report   { set report $value }
        --work     { set work $value }
        --case     { lappend cases $value }
        --database -
        --spef {
            if {![regexp {^(\w+)=(.+)$} $value -> level file]} {
                usage
            }
            if {$option eq "--database"} {
                dict set databases $level $file
            } else {
                dict set spefs $level $file
            }
        }
        default    { usage }
    }
}
if {[llength $argv] % 2 || $sdc_folder eq "" || $report eq "" || $work eq ""} {
    usage
}
if {![info exists ::env(SDC_SESSION_RUN)] || $::env(SDC_SESSION_RUN) eq ""} {
    cannot_run "SDC_SESSION_RUN names no command for the timing sessions"
}
if {![info exists ::env(FLOW_TIMING_HOOK)] || ![file exists $::env(FLOW_TIMING_HOOK)]} {
    cannot_run "FLOW_TIMING_HOOK names no script of timer settings"
}
if {![llength $cases]} {
    foreach level $levels {
        foreach mode $modes {
            foreach corner $corners {
                lappend cases $level.$mode.$corner
            }
        }
    }
}
foreach case $cases {
    lassign [split $case .] level mode corner
    if {$level ni $levels || $mode ni $modes || $corner ni $corners} {
        cannot_run "case $case is no LEVEL.MODE.CORNER of $levels, $modes, $corners"
    }
    if {![dict exists $databases $level] || ![dict exists $spefs $level]} {
        cannot_run "case $case: no --database or no --spef for $level"
    }
}
file mkdir $work [file dirname $report]

#------------------------------------------------------------------------------
# Text of a standalone file
#------------------------------------------------------------------------------

# Lines that need the sign-off installation or the flow's clock tree switch,
# as {line_number what}
proc leftovers {file} {
    set found {}
    set channel [open $file r]
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        if {[regexp {^\s*#} $line]} continue
        if {[regexp {^\s*source\s+\S*/opt/signoff/} $line]} {
            lappend found [list $number "a source of the sign-off installation"]
        } elseif {[regexp {/opt/signoff} $line]} {
            lappend found [list $number "a path into the sign-off installation"]
        } elseif {[regexp {^\s*source\M} $line]} {
            lappend found [list $number "a source of another file"]
        }
        if {[regexp {\m(at_mean_arrival|budget_reference|mean_clock_arrival)\M} $line -> name]} {
            lappend found [list $number $name]
        }
        if {[regexp {clock_tree_built} $line]} {
            lappend found [list $number "the clock tree switch"]
        }
        if {[regexp {\-reference_pin} $line]} {
            lappend found [list $number "a reference pin"]
        }
    }
    close $channel
    return $found
}

#------------------------------------------------------------------------------
# Timing sessions
#------------------------------------------------------------------------------

proc run_session {case role sdc} {
    global work
    lassign [split $case .] level mode corner
    set figures [file normalize $work/$case.$role.txt]
    set log     $work/$case.$role.log
    file delete $figures
    set ::env(LEVEL)             $level
    set ::env(CORNER)            $corner
    set ::env(SDC_FILE)          $sdc
    set ::env(SDC_COMMITTED)     [expr {$role eq "committed"}]
    set ::env(SDC_CHECK_FIGURES) $figures
    set ::env(SDC_DATABASE)      [dict get $::databases $level]
    set ::env(SDC_SPEF)          [dict get $::spefs $level]
    set started [clock milliseconds]
    set failed [catch {exec {*}$::env(SDC_SESSION_RUN) [info script] >& $log}]
    unset ::env(SDC_CHECK_FIGURES)
    if {$failed || ![file exists $figures]} {
        cannot_run "$case: the $role session failed, see $log"
    }
    puts [format "check_sdc: %s %s timed in %.1f s" $case $role [expr {([clock milliseconds] - $started) / 1000.0}]]
    read_figures $figures
}

# {worst {max S min S} ports {NAME {direction max min}}}, slacks in ps or
# empty where no path is timed
proc read_figures {file} {
    set channel [open $file r]
    set worst {}
    set ports {}
    while {[gets $channel line] >= 0} {
        if {[catch {llength $line} size]} {
            cannot_run "$file: unparsed line $line"
        }
        switch -- [lindex $line 0],$size {
            worst,3 {
                dict set worst [lindex $line 1] [slack_value [lindex $line 2] $file]
            }
            port,5 {
                lassign $line - direction name max min
                dict set ports $name [list $direction [slack_value $max $file] [slack_value $min $file]]
            }
            default {
                cannot_run "$file: unparsed line $line"
            }
        }
    }
    close $channel
    if {[dict size $worst] != 2 || ![dict size $ports]} {
        cannot_run "$file: incomplete figures"
    }
    dict create worst $worst ports $ports
}

proc slack_value {text file} {
    if {$text in {INF -INF} || ([string is double -strict $text] && abs($text) > 1e20)} {
        return ""
    }
    if {![string is double -strict $text]} {
        cannot_run "$file: slack $text is no number"
    }
    return $text
}

#------------------------------------------------------------------------------
# Figures of one check
#------------------------------------------------------------------------------

proc worst_of {ports direction index} {
    set worst ""
    dict for {name figures} $ports {
        if {[lindex $figures 0] ne $direction} continue
        set slack [lindex $figures $index]
        if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
            set worst $slack
        }
    }
    return $worst
}

# Distance of two slacks, infinite where only one of them is timed
proc distance {a b} {
    if {$a eq "" && $b eq ""} {
        return 0.0
    }
    if {$a eq "" || $b eq ""} {
        return Inf
    }
    expr {abs($a - $b)}
}

proc shown {value} {
    if {$value eq ""} {
        return none
    }
    format %.3f $value
}

proc with_unit {value} {
    if {$value eq ""} {
        return "no path"
    }
    format "%.3f ps" $value
}

#------------------------------------------------------------------------------
# Cases
#------------------------------------------------------------------------------

set rows     {}
set failures {}
set largest  0.0
foreach case $cases {
    lassign [split $case .] level mode corner
    set standalone $sdc_folder/$case.sdc
    set committed  constraints/$level.$mode.sdc
    foreach file [list $standalone $committed] {
        if {![file exists $file]} {
            cannot_run "missing $file"
        }
    }

    set found [leftovers $standalone]
    if {[file size $standalone] == 0 || [llength $found]} {
        if {[file size $standalone] == 0} {
            lappend failures "check_sdc: FAIL $case.sdc is empty"
        }
        foreach item $found {
            lassign $item number what
            lappend failures "check_sdc: FAIL $case.sdc line $number leaves $what"
        }
        foreach check {setup hold} {
            lappend rows [list $case $check - - - - - - - - "fail, text"]
        }
        continue
    }

    set flow  [run_session $case committed $committed]
    set alone [run_session $case standalone $standalone]
    if {[lsort [dict keys [dict get $flow ports]]] ne [lsort [dict keys [dict get $alone ports]]]} {
        cannot_run "$case: the two sessions list different ports"
    }

    foreach {check side index} {setup max 1 hold min 2} {
        set figures {}
        lappend figures [dict get $flow worst $side] [dict get $alone worst $side]
        foreach direction {input output} {
            lappend figures [worst_of [dict get $flow ports] $direction $index] \
                            [worst_of [dict get $alone ports] $direction $index]
        }

        set port_distance 0.0
        set port_name     -
        dict for {name values} [dict get $flow ports] {
            set apart [distance [lindex $values $index] [lindex [dict get $alone ports $name] $index]]
            if {$apart > $port_distance} {
                set port_distance $apart
                set port_name     $name
            }
        }

        set result pass
        foreach {label a b} [list "worst slack" {*}[lrange $figures 0 1] \
                                  "worst input slack" {*}[lrange $figures 2 3] \
                                  "worst output slack" {*}[lrange $figures 4 5]] {
            set apart [distance $a $b]
            if {$apart > $limit_ps} {
                set result fail
                lappend failures [format "check_sdc: FAIL %s %s %s %s committed, %s standalone" \
                    $case $check $label [with_unit $a] [with_unit $b]]
            }
            if {$apart != Inf} {
                set largest [expr {max($largest, $apart)}]
            }
        }
        if {$port_distance > $limit_ps} {
            set result fail
            set a [lindex [dict get $flow ports $port_name] $index]
            set b [lindex [dict get $alone ports $port_name] $index]
            lappend failures [format "check_sdc: FAIL %s %s slack at %s %s committed, %s standalone" \
                $case $check $port_name [with_unit $a] [with_unit $b]]
        }
        if {$port_distance != Inf} {
            set largest [expr {max($largest, $port_distance)}]
        }

        if {$port_distance == Inf} {
            set port_text untimed
        } else {
            set port_text [format %.3f $port_distance]
        }
        lappend rows [list $case $check {*}[lmap value $figures { shown $value }] $port_text $port_name $result]
    }
}

#------------------------------------------------------------------------------
# Report and verdict
#------------------------------------------------------------------------------

proc plural {count word} {
    expr {$count == 1 ? $word : "${word}s"}
}

set failed_cases {}
foreach row $rows {
    if {[lindex $row end] ne "pass" && [lindex $row 0] ni $failed_cases} {
        lappend failed_cases [lindex $row 0]
    }
}
set failed_cases [llength $failed_cases]
if {$failed_cases} {
    set verdict "check_sdc: FAIL, $failed_cases of [llength $cases] [plural [llength $cases] case] differ from the committed constraints"
} else {
    set verdict [format "check_sdc: PASS, %d %s, every port and worst slack within %.1f ps of the committed constraints (largest %.3f ps)" \
        [llength $cases] [plural [llength $cases] case] $limit_ps $largest]
}

set format "%-18s %-6s %10s %10s %10s %10s %10s %10s %9s  %-16s %s"
set channel [open $report w]
puts $channel "Worst slack in ps with the committed constraints (c) and the standalone file (s),"
puts $channel "each level, mode and corner in sessions of its own, limit [format %.1f $limit_ps] ps"
puts $channel ""
puts $channel [format $format case check all_c all_s inputs_c inputs_s outputs_c outputs_s port_diff port result]
foreach row $rows {
    puts $channel [format $format {*}$row]
}
puts $channel ""
foreach line $failures {
    puts $channel $line
}
puts $channel $verdict
close $channel

foreach line $failures {
    puts $line
}
puts $verdict
exit [expr {$failed_cases ? 1 : 0}]
