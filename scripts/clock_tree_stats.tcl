#==============================================================================
# clock_tree_stats.tcl
# Clock tree cells, depth and leaf fanout of one level
#==============================================================================

source scripts/measure_common.tcl
require_env clock_tree_stats {DATABASE CLOCK_PORTS REPORT}
require_files clock_tree_stats [list $::env(DATABASE)]

read_typical_views
read_db $::env(DATABASE)

set channel [open $::env(REPORT) w]
puts $channel [join {clock buffers_ahead inverters_ahead gates buffers_gated inverters_gated registers ungated
    macros depth_max depth_mode leaves fanout_mean fanout_max other} \t]

foreach port $::env(CLOCK_PORTS) {
    if {[sta::find_pin $port] eq "NULL"} {
        puts "clock_tree_stats: no port $port"
        exit 2
    }
    array unset clock_cells
    set clock_sinks {}
    trace_clock $port

    # Tree cells
    set counts [dict create buffer,0 0 inverter,0 0 buffer,1 0 inverter,1 0 gate,0 0 gate,1 0]
    foreach {name record} [array get clock_cells] {
        lassign $record kind gated
        dict incr counts $kind,$gated
    }

    # Depth at register clock pins, and sinks of each leaf driver. Gate
    # clock pins are nodes of the tree, not sinks.
    set depths {}
    set fanout [dict create]
    set registers 0
    set ungated 0
    set macros 0
    set other {}
    foreach sink $clock_sinks {
        lassign $sink driver kind depth gated pin
        switch -- $kind {
            register {
                incr registers
                incr ungated [expr {!$gated}]
                lappend depths $depth
                dict incr fanout $driver
            }
            memory - block {
                incr macros
                dict incr fanout $driver
            }
            other {
                lappend other $pin
            }
        }
    }
    if {![llength $depths]} {
        puts "clock_tree_stats: clock $port reaches no register"
        exit 1
    }
    foreach pin [lrange $other 0 9] {
        puts "clock_tree_stats: $port reaches $pin, which is neither a tree cell nor a sink"
    }

    set depth_counts [dict create]
    foreach depth $depths {
        dict incr depth_counts $depth
    }
    set depth_mode [lindex [lsort -integer -index 1 -decreasing [lsort -integer -index 0 [lmap {depth count} $depth_counts {
        list $depth $count
    }]]] 0 0]
    set leaf_sinks [dict values $fanout]
    set fanout_mean [expr {double([tcl::mathop::+ {*}$leaf_sinks]) / [llength $leaf_sinks]}]

    puts $channel [join [list $port \
        [dict get $counts buffer,0] [dict get $counts inverter,0] \
        [expr {[dict get $counts gate,0] + [dict get $counts gate,1]}] \
        [dict get $counts buffer,1] [dict get $counts inverter,1] \
        $registers $ungated $macros [tcl::mathfunc::max {*}$depths] $depth_mode \
        [llength $leaf_sinks] [format %.2f $fanout_mean] [tcl::mathfunc::max {*}$leaf_sinks] \
        [llength $other]] \t]
    puts "clock_tree_stats: $port done, depth histogram [lsort -integer -stride 2 -index 0 $depth_counts]"
}
close $channel
