#==============================================================================
# sdc.tcl
# Standalone constraints of one level, mode and corner
#==============================================================================

# One corner a session, as at sign-off. The flow's sessions load both
# corners and name the scene of each side to budget_reference, which does
# not happen here, so both sides count from the register of this corner.
foreach name {LEVEL MODE CORNER OUT DATABASE SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "sdc: $name is not set"
        exit 2
    }
}
set level  $::env(LEVEL)
set mode   $::env(MODE)
set corner [string tolower $::env(CORNER)]
set out    $::env(OUT)

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

set kit_corners {ss SS ff FF}
if {![dict exists $kit_corners $corner]} {
    puts "sdc: corner $corner is none of [dict keys $kit_corners]"
    exit 2
}
set kit_corner [dict get $kit_corners $corner]

set source_sdc constraints/$level.$mode.sdc
set database   $::env(DATABASE)
set spef       $::env(SPEF)
set inputs     [list $source_sdc $database $spef]
if {$level eq "rast_top"} {
    set lane_view build/rast_lane/views/rast_lane_$corner.lib
    lappend inputs $lane_view
}
foreach file $inputs {
    if {![file exists $file]} {
        puts "sdc: missing $file"
        exit 2
    }
}
if {![info exists ::env(FLOW_TIMING_HOOK)] || ![file exists $::env(FLOW_TIMING_HOOK)]} {
    puts "sdc: FLOW_TIMING_HOOK names no script of timer settings"
    exit 2
}

#------------------------------------------------------------------------------
# Committed constraints as text
#------------------------------------------------------------------------------

set channel [open $source_sdc r]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set banner_rule {^#={20,}$}
if {[llength $lines] < 4 || ![regexp $banner_rule [lindex $lines 0]] ||
    ![regexp $banner_rule [lindex $lines 3]] || ![regexp {^# (.+)$} [lindex $lines 2] -> description]} {
    puts "sdc: $source_sdc does not start with its banner"
    exit 2
}

# A budget line: command, clock words of one side, side, delay word, ports
set budget_pattern {^(set_(?:input|output)_delay)(\s+)\{\*\}(\$reference_(max|min)|\[budget_reference\s+(\w+)\s+(max|min)\])(\s+)-(max|min)\s+(\[expr \{[^\}]*\}\]|[^\s\[]+)(\s+)(\[get_ports .*\])\s*$}
set reference_pattern {^set reference_(max|min) \[budget_reference\s+(\w+)\s+(max|min)\]\s*$}

# Clocks whose arrival the budgets take, in order of first use
set clocks {}
foreach line $lines {
    foreach {match clock} [regexp -all -inline {\[budget_reference\s+(\w+)\s+(?:max|min)\]} $line] {
        if {$clock ni $clocks} {
            lappend clocks $clock
        }
    }
}
if {![llength $clocks]} {
    puts "sdc: $source_sdc takes no budget from budget_reference"
    exit 2
}

#------------------------------------------------------------------------------
# Level at this corner
#------------------------------------------------------------------------------

# The SRAM view is in ns and pF, so it is read after the cells.
foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib
if {$level eq "rast_top"} {
    read_liberty $lane_view
}

read_db $database

# The register is picked while the constraints are read, before the
# parasitics, as in the flow's timing sessions. Asked again at the same
# point it gives the same register, and read_spef then moves its arrival.
set ::clock_tree_built 1
read_sdc $source_sdc
set reference {}
foreach clock $clocks {
    set words [at_mean_arrival $clock]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        puts "sdc: at_mean_arrival $clock gives no reference pin: $words"
        exit 2
    }
    dict set reference $clock [lindex $words [expr {$at + 1}]]
}

read_spef $spef
source $::env(FLOW_TIMING_HOOK)

#------------------------------------------------------------------------------
# Clock arrivals at the reference pins
#------------------------------------------------------------------------------

# Early and late arrival of the rising clock, derates included, in ps
set arrival {}
foreach clock $clocks {
    set pin [dict get $reference $clock]
    with_output_to_variable text {report_arrival -digits 6 $pin}
    set head [string map {( \\( ) \\) ^ \\^} "($clock ^) r "]
    if {![regexp "${head}(\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        puts "sdc: no rising $clock arrival at [get_full_name $pin]"
        puts $text
        exit 2
    }
    dict set arrival $clock [list $early $late]
}

#------------------------------------------------------------------------------
# Reconvergence credit of each port
#------------------------------------------------------------------------------

# An output path launched inside the level shares clock buffers with the
# reference pin's clock path, and the timer takes back the pessimism of
# that shared part. A standalone budget has no such clock path, so each
# port's credit is folded into its number: the port's slack with the
# credit less its slack without.
proc port_slacks {} {
    set slacks {}
    foreach port [get_ports *] {
        if {[get_property $port is_clock]} continue
        dict set slacks [get_full_name $port] [list \
            [get_property $port slack_max] [get_property $port slack_min]]
    }
    return $slacks
}

# A port without a timed path reads INF.
proc timed {slack} {
    expr {[string is double -strict $slack] && abs($slack) < 1e20}
}

set with_credit [port_slacks]
sta::set_crpr_enabled 0
set without_credit [port_slacks]
sta::set_crpr_enabled 1

proc port_credit {port side} {
    global with_credit without_credit
    set index [expr {$side eq "max" ? 0 : 1}]
    set on  [lindex [dict get $with_credit $port] $index]
    set off [lindex [dict get $without_credit $port] $index]
    if {![timed $on] || ![timed $off]} {
        return 0.0
    }
    expr {$on - $off}
}

# The output paths' capture clock runs to the reference pin, so the worst
# path to each timed output names the pin that the budget used.
proc check_reference {port side pin} {
    global with_credit
    set index [expr {$side eq "max" ? 0 : 1}]
    if {![timed [lindex [dict get $with_credit $port] $index]]} {
        return
    }
    set ends [find_timing_paths -to [get_ports $port] -path_delay $side]
    if {![llength $ends]} {
        return
    }
    set clock_path [[lindex $ends 0] target_clk_path]
    if {$clock_path eq "NULL" || $clock_path eq ""} {
        return
    }
    set found [get_full_name [$clock_path pin]]
    if {$found ne [get_full_name $pin]} {
        puts "sdc: $side path to $port is captured at $found, not at [get_full_name $pin]"
        exit 2
    }
}

#------------------------------------------------------------------------------
# Standalone text
#------------------------------------------------------------------------------

# Numbers in ps as the committed file writes them
proc number {value} {
    set text [format %.3f $value]
    if {$text eq "-0.000"} {
        set text 0.000
    }
    return $text
}

# Port names with every bit of a bus in the list given as BUS[*]
proc bus_patterns {names} {
    set patterns {}
    foreach name $names {
        if {![regexp {^(.+)\[[0-9]+\]$} $name -> bus]} {
            lappend patterns $name
            continue
        }
        if {"$bus\[*\]" in $patterns} continue
        set whole 1
        foreach port [get_ports $bus\[*\]] {
            if {[get_full_name $port] ni $names} {
                set whole 0
                break
            }
        }
        if {$whole} {
            lappend patterns "$bus\[*\]"
        } else {
            lappend patterns $name
        }
    }
    return $patterns
}

# Each side of a budget line gives one line per distinct number, with a
# comment that names the reference pin and its arrival. The number is the
# committed budget plus the late (max) or early (min) arrival at an input,
# and less the early (max) or late (min) arrival at an output, where the
# timer reads the reference pin against the data. Credit moves it by the
# amount that the port's slack gained.
proc resolve_budget {command gap clock side delay ports_text} {
    global reference arrival budgeted
    set pin [dict get $reference $clock]
    lassign [dict get $arrival $clock] early late
    set input [expr {$command eq "set_input_delay"}]
    if {$input} {
        set used [expr {$side eq "max" ? $late : $early}]
        set which [expr {$side eq "max" ? "late" : "early"}]
    } else {
        set used [expr {$side eq "max" ? $early : $late}]
        set which [expr {$side eq "max" ? "early" : "late"}]
    }

    set ports [lsort -dictionary [lmap port [uplevel #0 [list subst $ports_text]] { get_full_name $port }]]
    if {![llength $ports]} {
        puts "sdc: $ports_text matches no port"
        exit 2
    }

    set groups {}
    set group_credit {}
    foreach port $ports {
        set key $command,$side,$port
        if {[dict exists $budgeted $key]} {
            puts "sdc: $port has two $side budgets of $command"
            exit 2
        }
        dict set budgeted $key 1
        if {!$input} {
            check_reference $port $side $pin
        }
        set credit [port_credit $port $side]
        switch -- $input,$side {
            1,max { set value [expr {$delay + $late - $credit}] }
            1,min { set value [expr {$delay + $early + $credit}] }
            0,max { set value [expr {$delay - $early - $credit}] }
            0,min { set value [expr {$delay - $late + $credit}] }
        }
        dict lappend groups [number $value] $port
        dict set group_credit [number $value] $credit
    }

    set text {}
    dict for {value members} $groups {
        set note "[get_full_name $pin], $which arrival [number $used] ps"
        set credit [dict get $group_credit $value]
        if {abs($credit) >= 0.0005} {
            append note ", reconvergence credit [number [expr {abs($credit)}]] ps"
        }
        set target $ports_text
        if {[dict size $groups] > 1} {
            set target "\[get_ports {[join [bus_patterns $members] { }]}\]"
        }
        lappend text "# $note"
        lappend text [format "%s%s-clock %s -%s %-9s %s" $command $gap $clock $side $value $target]
    }
    return $text
}

set budgeted {}
set side_clocks {}
set inside_switch 0
set inside_proc 0
set written {}
set line_number 0
foreach line $lines {
    incr line_number

    # Banner
    if {$line_number == 2} {
        lappend written "# $level.$mode.$corner.sdc"
        continue
    }
    if {$line_number == 3} {
        lappend written "# $description, $kit_corner corner, standalone"
        continue
    }

    # Clock tree switch, taken as built
    if {[regexp {^if \{!\[info exists ::clock_tree_built\]\}} $line]} {
        continue
    }
    if {[regexp {^if \{\$::clock_tree_built\} \{\s*$} $line]} {
        set inside_switch 1
        continue
    }
    if {$inside_switch} {
        if {$line eq "\}"} {
            set inside_switch 0
        } else {
            lappend written [regsub {^    } $line {}]
        }
        continue
    }

    # Sign-off helper
    if {[regexp {^source /opt/signoff/} $line]} {
        continue
    }

    # Reference proc with the comment above it
    if {[regexp {^proc budget_reference } $line]} {
        while {[llength $written] && [string match "#*" [lindex $written end]]} {
            set written [lrange $written 0 end-1]
        }
        set inside_proc 1
        continue
    }
    if {$inside_proc} {
        if {$line eq "\}"} {
            set inside_proc 0
        }
        continue
    }

    if {[regexp $reference_pattern $line -> variable_side clock side]} {
        if {$variable_side ne $side} {
            puts "sdc: $source_sdc line $line_number sets reference_$variable_side to a $side reference"
            exit 2
        }
        dict set side_clocks $side $clock
        continue
    }

    if {[regexp $budget_pattern $line -> command gap clock_words variable_side inline_clock inline_side spacing side delay_word spacing ports_text]} {
        if {$inline_clock ne ""} {
            set clock $inline_clock
            set reference_side $inline_side
        } elseif {[dict exists $side_clocks $variable_side]} {
            set clock [dict get $side_clocks $variable_side]
            set reference_side $variable_side
        } else {
            puts "sdc: $source_sdc line $line_number uses \$reference_$variable_side before it is set"
            exit 2
        }
        if {$reference_side ne $side} {
            puts "sdc: $source_sdc line $line_number gives a -$side budget a $reference_side reference"
            exit 2
        }
        set delay [uplevel #0 [list subst $delay_word]]
        if {![string is double -strict $delay]} {
            puts "sdc: $source_sdc line $line_number: delay $delay_word is no number"
            exit 2
        }
        lappend written {*}[resolve_budget $command $gap $clock $side $delay $ports_text]
        continue
    }

    if {[regexp {at_mean_arrival|budget_reference|mean_clock_arrival|clock_tree_built|/opt/signoff|\$reference_\w+|\$outside\M|\{\*\}} $line]} {
        puts "sdc: $source_sdc line $line_number can't be made standalone: [string trim $line]"
        exit 2
    }
    lappend written $line
}

# The dropped lines leave blank lines in pairs.
set text {}
set blank 0
foreach line $written {
    if {[string trim $line] eq ""} {
        if {!$blank} {
            lappend text ""
        }
        set blank 1
    } else {
        lappend text $line
        set blank 0
    }
}

#------------------------------------------------------------------------------
# Header and file
#------------------------------------------------------------------------------

set source_sum [string range [lindex [exec sha256sum $source_sdc] 0] 0 11]

# Comment lines of at most 78 characters
proc comment_lines {text} {
    set lines {}
    set line "#"
    foreach word $text {
        if {[string length "$line $word"] > 78} {
            lappend lines $line
            set line "#"
        }
        append line " $word"
    }
    lappend lines $line
}

set mode_names {func functional shift {scan shift}}
set header [comment_lines "Constraints of $level in the [dict get $mode_names $mode] mode at the\
    $kit_corner corner, for timing without the sign-off installation. They are\
    $source_sdc (sha256 $source_sum) with every port budget counted from the\
    clock edge, written by handoff/sdc.tcl. The committed budgets count from the\
    clock arrival at one register of the final layout, read at this corner on\
    $database with $spef, so the numbers hold for this layout only.\
    Clocks are propagated."]

set text [linsert $text 4 {} {*}$header]

file mkdir [file dirname $out]
set channel [open $out.part w]
puts $channel [join $text \n]
close $channel
file rename -force $out.part $out

foreach clock $clocks {
    lassign [dict get $arrival $clock] early late
    puts [format "sdc: %s %s %s, %s from %s, early %s late %s ps" $level $mode $corner $clock \
        [get_full_name [dict get $reference $clock]] [number $early] [number $late]]
}
puts "sdc: wrote $out"
