#==============================================================================
# hold_buffer_classes.tcl
# Hold buffers of one level by what they pad
#==============================================================================

source scripts/measure_common.tcl
require_env hold_buffer_classes {DATABASE REPORT}
require_files hold_buffer_classes [list $::env(DATABASE)]

read_typical_views
read_db $::env(DATABASE)

#------------------------------------------------------------------------------
# Ends of a buffer chain
#------------------------------------------------------------------------------

# Pins where the chain after a buffer ends, through further buffers and
# inverters
proc chain_ends {inst} {
    set ends {}
    set queue [cell_outputs $inst]
    while {[llength $queue]} {
        set queue [lassign $queue driver]
        foreach pin [net_loads $driver] {
            if {![$pin is_top_level_port] && [cell_kind [$pin instance]] in {buffer inverter}} {
                lappend queue {*}[cell_outputs [$pin instance]]
            } else {
                lappend ends $pin
            }
        }
    }
    return $ends
}

# Kinds of launch point behind a driver, through logic as well as buffers:
# port, lane_to_top and internal (registers, gates and memories). Tie cells
# add none.
proc launch_classes {driver} {
    global launch_memo
    if {[$driver is_top_level_port]} {
        return port
    }
    set key [get_full_name $driver]
    if {[info exists launch_memo($key)]} {
        return $launch_memo($key)
    }
    set launch_memo($key) {}
    set inst [$driver instance]
    switch -- [cell_kind $inst] {
        block {
            set found lane_to_top
        }
        register - gate - memory {
            set found internal
        }
        default {
            set found {}
            set pins [$inst pin_iterator]
            while {[$pins has_next]} {
                set pin [$pins next]
                if {![$pin is_load]} continue
                set source [net_driver $pin]
                if {$source ne ""} {
                    lappend found {*}[launch_classes $source]
                }
            }
            $pins finish
        }
    }
    set launch_memo($key) [lsort -unique $found]
}

proc end_class {pin} {
    if {[$pin is_top_level_port]} {
        return port
    }
    set inst [$pin instance]
    switch -- [cell_kind $inst] {
        register {
            if {[port_name $pin] eq "SI"} {
                return scan
            }
        }
        memory {
            return sram_input
        }
        block {
            # A lane's scan_in pin leads straight to its first scan flop.
            return [expr {[port_name $pin] eq "scan_in" ? "scan" : "top_to_lane"}]
        }
    }
    return ""
}

proc start_class {classes} {
    foreach class {lane_to_top port internal} {
        if {$class in $classes} {
            return $class
        }
    }
    return ""
}

#------------------------------------------------------------------------------
# Classes
#------------------------------------------------------------------------------

# A chain with ends of several classes takes the first of end_order. A chain
# that ends only at data pins or logic is classed by its launch points, a
# lane output ahead of a port and a port ahead of a register. The ports'
# minimum input delay is 0 at the registers' mean clock arrival, so their
# path is the short one where both launch into the same logic.
set end_order {scan sram_input top_to_lane port}

# The walk back recurses once a cell, and the lane's adder chains are
# deeper than Tcl's default limit.
interp recursionlimit {} 20000

set counts [dict create]
set buffers 0
set unclassified {}
set mixed 0
set mixed_launch 0
set channel [open $::env(REPORT).buffers w]
foreach inst [sta::network_leaf_instances] {
    set name [get_full_name $inst]
    if {![is_hold_buffer $name]} continue
    incr buffers
    if {[cell_kind $inst] ni {buffer inverter}} {
        lappend unclassified "$name is a [cell_kind $inst]"
        continue
    }

    set ends [lmap pin [chain_ends $inst] { list [end_class $pin] [get_full_name $pin] }]
    set end_classes [lsort -unique [lmap end $ends { lindex $end 0 }]]
    set class ""
    foreach candidate $end_order {
        if {$candidate in $end_classes} {
            set class $candidate
            break
        }
    }
    if {[llength [lsearch -all -inline -not -exact $end_classes ""]] > 1} {
        incr mixed
    }
    set input [cell_input $inst]
    set source [expr {$input eq "" ? "" : [net_driver $input]}]
    set launches [expr {$source eq "" ? {} : [launch_classes $source]}]
    if {$class eq ""} {
        set class [start_class $launches]
        if {[llength $launches] > 1} {
            incr mixed_launch
        }
    }
    if {$class eq ""} {
        lappend unclassified "$name has no end or start"
        continue
    }
    dict incr counts $class
    puts $channel [join [list $name $class [expr {$source eq "" ? "-" : [get_full_name $source]}] [join $launches ,] \
        [join [lmap end $ends { lindex $end 1 }] ,]] \t]
}
close $channel

foreach line [lrange $unclassified 0 19] {
    puts "hold_buffer_classes: $line"
}
if {[llength $unclassified]} {
    puts "hold_buffer_classes: [llength $unclassified] of $buffers hold buffers are not classed"
    exit 1
}
if {!$buffers} {
    puts "hold_buffer_classes: no hold buffers"
    exit 1
}

set channel [open $::env(REPORT) w]
puts $channel "class\tbuffers"
foreach class {scan port sram_input lane_to_top top_to_lane internal} {
    puts $channel "$class\t[expr {[dict exists $counts $class] ? [dict get $counts $class] : 0}]"
}
puts $channel "total\t$buffers"
puts $channel "mixed_ends\t$mixed"
puts $channel "mixed_launch\t$mixed_launch"
close $channel
puts "hold_buffer_classes: $buffers hold buffers, $mixed with ends of several classes,\
    $mixed_launch classed by launch with launch points of several classes"
