#==============================================================================
# power_groups.tcl
# Standard-cell power of one window by level and group
#==============================================================================

source scripts/measure_common.tcl
require_env power_groups {TOP_NETLIST LANE_NETLIST LANE_SPEF TOP_SPEF SAIF SAIF_SCOPE CLOCK_PORTS REPORT}
require_files power_groups [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(TOP_SPEF) \
    $::env(SAIF)]

# The probe of the self-check leaves this group out of the split.
set dropped [expr {[info exists ::env(POWER_GROUPS_DROP)] ? $::env(POWER_GROUPS_DROP) : ""}]

# Largest gap between the groups and the timer's own total of a level, in W
set tolerance 0.5e-6

#------------------------------------------------------------------------------
# Design, parasitics and activity
#------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
read_typical_views

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rast_top

set lanes [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rast_lane*" *] {
    get_full_name $cell
}]
if {[llength $lanes] != 8} {
    puts "power_groups: [llength $lanes] lane instances, not 8"
    exit 2
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
source scripts/lane_parasitics.tcl
check_lane_parasitics power_groups $lanes
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc
read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation

#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------

foreach port $::env(CLOCK_PORTS) {
    if {[sta::find_pin $port] eq "NULL"} {
        puts "power_groups: no port $port"
        exit 2
    }
    trace_clock $port
}

#------------------------------------------------------------------------------
# Split by level and group
#------------------------------------------------------------------------------

set groups {clock_ahead gates branches registers combinational holds leakage}
foreach level {top lanes} {
    foreach group $groups {
        set power($level,$group) 0.0
        set cells($level,$group) 0
    }
}
set level_cells(top) 0
set level_cells(lanes) 0
set macro_w 0.0
set macros 0
set unviewed 0

set scene [sta::cmd_scene]
set lane_pattern "^([join $lanes |])/"
foreach inst [sta::network_leaf_instances] {
    set kind [cell_kind $inst]
    if {$kind eq "block"} {
        incr unviewed
        continue
    }
    lassign [sta::instance_power $inst $scene] internal switching leakage
    if {$kind eq "memory"} {
        set macro_w [expr {$macro_w + $internal + $switching + $leakage}]
        incr macros
        continue
    }
    set name [get_full_name $inst]
    set level [expr {[regexp $lane_pattern $name] ? "lanes" : "top"}]
    incr level_cells($level)
    switch -- $kind {
        gate {
            set group gates
        }
        register {
            set group registers
        }
        buffer - inverter {
            if {[info exists clock_cells($name)]} {
                set group [expr {[lindex $clock_cells($name) 1] ? "branches" : "clock_ahead"}]
            } else {
                set group combinational
            }
        }
        default {
            set group combinational
        }
    }
    if {$group eq $dropped} continue
    set power($level,$group) [expr {$power($level,$group) + $internal + $switching}]
    incr cells($level,$group)
    if {$group eq "combinational" && [is_hold_buffer $name]} {
        set power($level,holds) [expr {$power($level,holds) + $internal + $switching}]
        incr cells($level,holds)
    }
    set power($level,leakage) [expr {$power($level,leakage) + $leakage}]
    incr cells($level,leakage)
}
if {$unviewed} {
    puts "power_groups: $unviewed leaf cells have no Liberty view"
    exit 2
}

#------------------------------------------------------------------------------
# Totals of the timer
#------------------------------------------------------------------------------

# Design groups of report_power, and the lanes' cells one by one
with_output_to_variable design_text { report_power -digits 9 }
foreach group {Total Macro Pad} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $design_text -> reported($group)]} {
        puts "power_groups: report_power gives no $group row"
        exit 2
    }
}

with_output_to_variable lane_text { report_power -instances $lanes -digits 9 }
set lane_rows 0
set lanes_w 0.0
foreach line [split $lane_text \n] {
    if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+([-+.e0-9]+)\s+u_lane[0-7]/} $line -> internal switching leakage total]} {
        set lanes_w [expr {$lanes_w + $total}]
        incr lane_rows
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(Internal|Power|-+$)} [string trim $line]]} {
        puts "power_groups: unread line of the lanes' report: $line"
        exit 2
    }
}
if {$lane_rows != $level_cells(lanes)} {
    puts "power_groups: the lanes' report lists $lane_rows cells, the split $level_cells(lanes)"
    exit 2
}
set timer(lanes) $lanes_w
set timer(top) [expr {$reported(Total) - $reported(Macro) - $reported(Pad) - $lanes_w}]

#------------------------------------------------------------------------------
# Self-check and report
#------------------------------------------------------------------------------

set failed 0
foreach level {top lanes} {
    set sum 0.0
    foreach group $groups {
        if {$group ne "holds"} {
            set sum [expr {$sum + $power($level,$group)}]
        }
    }
    set gap [expr {$sum - $timer($level)}]
    puts [format "power_groups: %-5s groups %.6f mW, report_power %.6f mW, gap %.4f uW" \
        $level [expr {$sum * 1e3}] [expr {$timer($level) * 1e3}] [expr {$gap * 1e6}]]
    if {abs($gap) > $tolerance} {
        puts [format "power_groups: FAIL %s groups differ from report_power by %.4f uW, over %.1f uW" \
            $level [expr {$gap * 1e6}] [expr {$tolerance * 1e6}]]
        set failed 1
    }
}

set channel [open $::env(REPORT) w]
puts $channel "level\tgroup\tcells\twatts"
foreach level {top lanes} {
    foreach group $groups {
        puts $channel "$level\t$group\t$cells($level,$group)\t$power($level,$group)"
    }
    puts $channel "$level\ttotal\t-\t$timer($level)"
}
puts $channel "top\tsram\t$macros\t$macro_w"
close $channel
exit $failed
