#==============================================================================
# hold_classes.tcl
# Top hold buffers and clock skew by endpoint class
#==============================================================================

source flow/common.tcl
set_thread_count 4
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

if {![info exists ::env(STAGE)]} {
    error "hold_classes: STAGE is not set"
}
# STEPS does flow steps again in this session, in the order of the stage
# scripts: tree, cts_hold, groute, groute_hold, route, route_hold. No
# database is written.
set stage   $::env(STAGE)
set steps   [expr {[info exists ::env(STEPS)] ? $::env(STEPS) : ""}]
set reports [expr {[info exists ::env(REPORTS)] ? $::env(REPORTS) : "$build/hold_classes"}]
foreach step $steps {
    if {$step ni {tree cts_hold groute groute_hold route route_hold}} {
        error "hold_classes: unknown step $step"
    }
}
if {"tree" in $steps && $stage ne "6_place"} {
    error "hold_classes: the tree is built on 6_place only"
}

# Trial values for the tree and the repairs, in place of the settings
set cts_hold_margin [expr {[info exists cts_hold_slack_margin] ? $cts_hold_slack_margin : $hold_slack_margin}]
set hold_options    [expr {[info exists ::env(HOLD_OPTIONS)] ? $::env(HOLD_OPTIONS) : ""}]
foreach {name variable} {
    LANE_CLOCK_LAG  lane_clock_lag
    SRAM_CLOCK_LEAD sram_clock_lead
    CLOCK_MAX_SKEW  clock_max_skew
    HOLD_MARGIN     hold_slack_margin
    CTS_HOLD_MARGIN cts_hold_margin
} {
    if {[info exists ::env($name)]} {
        set $variable $::env($name)
        puts "hold_classes: $variable set to $::env($name)"
    }
}

#------------------------------------------------------------------------------
# Stage and parasitics
#------------------------------------------------------------------------------

read_db $build/$stage.odb
read_constraints
load_fast_corner
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

if {$stage eq "10_final"} {
    read_top_constraints
    read_corner_parasitics $build/final/$level.spef
    set parasitics "extracted"
} elseif {$stage eq "8_groute"} {
    read_top_constraints
    if {[catch {estimate_parasitics -global_routing} message]} {
        puts "hold_classes: no global routes in the database ($message), placement estimate used"
        estimate_parasitics -placement
        set parasitics "placement estimate (no global routes stored)"
    } else {
        set parasitics "global route estimate"
    }
} else {
    if {$stage ne "6_place"} {
        read_top_constraints
    }
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "placement estimate"
}

#------------------------------------------------------------------------------
# Clock arrivals
#------------------------------------------------------------------------------

# Mean of early and late arrival of the rising edge of any clock, in ps
proc rise_arrival {pin scene} {
    global arrival_memo
    set key "$pin $scene"
    if {![info exists arrival_memo($key)]} {
        with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
        set arrival_memo($key) ""
        if {[regexp {\((\w+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
            set arrival_memo($key) [expr {($early + $late) / 2.0}]
        }
    }
    return $arrival_memo($key)
}

# The lanes' own tree delay by their views: {min max} clock tree path at the
# slew on the clock pin
proc lane_tree_delays {pin scene} {
    global macro_views macro_fast_views
    set view [lindex [expr {$scene eq "ff" ? $macro_fast_views : $macro_views}] 0]
    set slew [get_property $pin slew_max]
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
    return $delays
}

# Mean arrival at the top's own registers of a clock, the reference of the
# port budgets
proc register_mean {clock scene} {
    global register_memo
    if {![info exists register_memo($clock,$scene)]} {
        set register_memo($clock,$scene) [mean_clock_arrival $clock $scene]
    }
    return $register_memo($clock,$scene)
}

proc port_clock {name} {
    expr {[regexp {^(p[a-z]+|scan_in\[9\]|scan_out\[9\])} $name] ? "pclk" : "clk"}
}

# Arrival of the clock edge at the register behind a pin: a lane's pin gets
# the lane's mean tree delay on top of its clock pin's arrival, a port the
# mean of the top's registers.
proc register_arrival {pin scene} {
    global lane_master sram_master
    if {[get_property $pin is_port]} {
        return [register_mean [port_clock [get_full_name $pin]] $scene]
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {$master eq $lane_master} {
        set clock_pin [get_pins [get_full_name $cell]/clk]
        return [expr {[rise_arrival $clock_pin $scene] + [mean_of [lane_tree_delays $clock_pin $scene]]}]
    }
    # Paths start at a register's output, and at an SRAM's on its read clock.
    if {[get_property $pin direction] eq "output"} {
        set clock [expr {$master eq $sram_master ? "rclk" : "CLK"}]
        set pin [get_pins [get_full_name $cell]/$clock]
    }
    rise_arrival $pin $scene
}

#------------------------------------------------------------------------------
# Endpoint classes
#------------------------------------------------------------------------------

proc worst_hold_path {pin scene} {
    lindex [find_timing_paths -path_delay min -to $pin -scenes $scene -group_path_count 1] 0
}

# Class of an endpoint by its pin and the start of its worst path at FF
proc endpoint_class {pin} {
    global lane_master sram_master
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        return output_port
    }
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    set port [get_property $pin lib_pin_name]
    if {$master eq $sram_master} {
        return sram
    }
    if {$port in {SI SE scan_in scan_en}} {
        return scan
    }
    if {$master eq $lane_master} {
        return [expr {$port eq "rst_n" ? "reset" : "top_to_lane"}]
    }
    if {[regexp {^(u_core_reset|u_apb_reset)/|^lane_reset_n} $name]} {
        return reset
    }
    set path [worst_hold_path $pin ff]
    if {$path eq ""} {
        return unconstrained
    }
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} {
        set start_name [get_full_name $start]
        if {$start_name in {rst_n presetn}} {
            return reset
        }
        if {$start_name eq "scan_en"} {
            return scan
        }
        return from_port
    }
    if {[get_property [get_cells -of_objects $start] ref_name] eq $lane_master} {
        return lane_to_top
    }
    return top_internal
}

# Class, slack, launch and capture arrival at SS and FF of an endpoint
proc endpoint_record {pin} {
    set record [list class [endpoint_class $pin]]
    foreach scene {ss ff} {
        set path [worst_hold_path $pin $scene]
        if {$path eq ""} {
            lappend record slack_$scene "" launch_$scene "" capture_$scene ""
            continue
        }
        set capture_pin [get_property $path endpoint_clock_pin]
        if {$capture_pin eq "NULL" || $capture_pin eq ""} {
            set capture_pin $pin
        }
        lappend record slack_$scene   [get_property $path slack] \
                       launch_$scene  [register_arrival [get_property $path startpoint] $scene] \
                       capture_$scene [register_arrival $capture_pin $scene]
    }
    return $record
}

#------------------------------------------------------------------------------
# Hold buffers and the endpoints that they pad
#------------------------------------------------------------------------------

# Hold repair names its buffers holdN. The prefix alone would also take in
# the APB holding registers.
proc hold_buffers {} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp {^hold[0-9]+$} [lindex [split [$inst getName] /] end]]} {
            lappend found $inst
        }
    }
    return $found
}

# Register and macro input pins and output ports that a net reaches through
# buffers and logic, as odb names
proc net_endpoints {net} {
    global net_memo
    if {[info exists net_memo($net)]} {
        return $net_memo($net)
    }
    set net_memo($net) {}
    set found {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [$bterm getName]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] ne "NULL"} {
            lappend found [$iterm getName]
            continue
        }
        foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                lappend found {*}[net_endpoints [$out getNet]]
            }
        }
    }
    set net_memo($net) [lsort -unique $found]
}

# Records go by the timer's names, which drop the escapes of odb's.
proc record_name {odb_name} {
    global records
    set pin [sta::find_pin $odb_name]
    set name [get_full_name $pin]
    if {![dict exists $records $name]} {
        dict set records $name [endpoint_record $pin]
    }
    return $name
}

proc endpoint_slack {name} {
    global records
    set slack [dict get $records $name slack_ff]
    expr {$slack eq "" ? 1e9 : $slack}
}

# Each buffer goes to the endpoint of least FF hold slack among those that
# it reaches.
proc trace_buffers {buffers} {
    global records
    set owners {}
    foreach inst $buffers {
        set output ""
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        set ends {}
        if {$output ne "" && $output ne "NULL"} {
            set ends [lmap name [net_endpoints $output] { record_name $name }]
        }
        set owner none
        if {[llength $ends]} {
            set owner [lindex [lsort -command {apply {{a b} {
                expr {[endpoint_slack $a] < [endpoint_slack $b] ? -1 : 1}
            }}} $ends] 0]
        }
        lappend owners [list [$inst getName] $owner]
    }
    return $owners
}

#------------------------------------------------------------------------------
# Tables
#------------------------------------------------------------------------------

set classes {sram top_to_lane lane_to_top top_internal from_port reset scan output_port unconstrained}

proc spread {values} {
    set values [lsearch -all -inline -not -exact $values ""]
    if {![llength $values]} {
        return [format "%8s %8s %8s" - - -]
    }
    format "%8.1f %8.1f %8.1f" [tcl::mathfunc::min {*}$values] [mean_of $values] [tcl::mathfunc::max {*}$values]
}

# Endpoints by class with the min, mean and max of slack, launch and capture
# arrival and skew (capture less launch) at both corners
proc class_table {title names {buffer_counts {}}} {
    global records classes
    puts "\n$title"
    puts [format "%-14s %6s %6s  %-5s %26s %26s %26s %26s" class buffers ends scene \
        "slack min/mean/max" "launch min/mean/max" "capture min/mean/max" "skew min/mean/max"]
    foreach class $classes {
        set members [lmap name $names {
            expr {[dict get $records $name class] eq $class ? $name : [continue]}
        }]
        if {![llength $members]} continue
        set buffers [expr {[dict exists $buffer_counts $class] ? [dict get $buffer_counts $class] : "-"}]
        foreach scene {ss ff} {
            set slack {}
            set launch {}
            set capture {}
            set skew {}
            foreach name $members {
                set record [dict get $records $name]
                lappend slack   [dict get $record slack_$scene]
                lappend launch  [dict get $record launch_$scene]
                lappend capture [dict get $record capture_$scene]
                if {[dict get $record launch_$scene] ne "" && [dict get $record capture_$scene] ne ""} {
                    lappend skew [expr {[dict get $record capture_$scene] - [dict get $record launch_$scene]}]
                }
            }
            puts [format "%-14s %6s %6d  %-5s %26s %26s %26s %26s" $class $buffers [llength $members] $scene \
                [spread $slack] [spread $launch] [spread $capture] [spread $skew]]
            set class ""
            set buffers ""
        }
    }
}

proc write_records {file names} {
    global records
    set channel [open $file w]
    puts $channel [join {endpoint class slack_ss launch_ss capture_ss slack_ff launch_ff capture_ff} \t]
    foreach name $names {
        set record [dict get $records $name]
        set row [list $name]
        foreach field {class slack_ss launch_ss capture_ss slack_ff launch_ff capture_ff} {
            lappend row [dict get $record $field]
        }
        puts $channel [join $row \t]
    }
    close $channel
}

proc buffer_table {title owners file} {
    global records
    set counts {}
    set ends {}
    set channel [open $file w]
    foreach pair $owners {
        lassign $pair buffer owner
        set class [expr {$owner eq "none" ? "none" : [dict get $records $owner class]}]
        dict incr counts $class
        if {$owner ne "none"} {
            dict set ends $owner 1
        }
        puts $channel "$buffer\t$owner\t$class"
    }
    close $channel
    class_table $title [dict keys $ends] $counts
    if {[dict exists $counts none]} {
        puts "buffers that reach no endpoint: [dict get $counts none]"
    }
    return [dict keys $ends]
}

#------------------------------------------------------------------------------
# Steps of the flow, done again in this session
#------------------------------------------------------------------------------

# Endpoints under a hold margin at SS or FF, by class
proc report_short {title margin file} {
    global records
    set records {}
    set names {}
    foreach scene {ss ff} {
        foreach path [find_timing_paths -path_delay min -scenes $scene -slack_max $margin \
                          -group_path_count 1000000 -endpoint_path_count 1] {
            set pin [get_property $path endpoint]
            set name [get_full_name $pin]
            if {![dict exists $records $name]} {
                dict set records $name [endpoint_record $pin]
                lappend names $name
            }
        }
    }
    class_table "$title: endpoints under $margin ps of hold slack at SS or FF" $names
    write_records $file $names
}

# Hold repair as the stage scripts call it, with the buffers that it adds
# by class
proc repair_hold {title margin file} {
    global records hold_buffer_percent
    set before {}
    foreach inst [hold_buffers] {
        dict set before [$inst getName] 1
    }
    repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_percent {*}$::hold_options
    set added [lmap inst [hold_buffers] { expr {[dict exists $before [$inst getName]] ? [continue] : $inst} }]
    set records {}
    array unset ::net_memo
    buffer_table "$title: [llength $added] buffers added at a margin of $margin ps" [trace_buffers $added] $file
}

file mkdir $reports
set prefix $reports/$stage[expr {[llength $steps] ? "_[join $steps _]" : ""}]
puts "hold_classes: $stage, parasitics: $parasitics, steps: [expr {[llength $steps] ? $steps : "none"}]"

# Clock tree, port buffers and setup repair as at the clock tree stage
if {"tree" in $steps} {
    set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "is_clock"]
    set lane_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $lane_master"] -filter "is_clock"]
    set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
    set_clock_latency $lane_clock_lag $lane_clock_pins
    clock_tree_synthesis \
        -buf_list       $clock_buffers \
        -root_buf       $clock_root_buffer \
        -apply_ndr      root_only \
        {*}[tool_clock_tree_options $clock_max_skew $clock_max_slew 1]
    read_top_constraints
    set_wire_rc -clock -layer $clock_wire_layer
    tool_keep_port_buffers
    buffer_ports -buffer_cell $port_buffer_cell
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $setup_slack_margin
    set parasitics "placement estimate, tree built again"
}

if {"cts_hold" in $steps} {
    # A margin of "off" leaves hold to the global route stage.
    report_short "clock tree stage" [expr {$cts_hold_margin eq "off" ? $hold_slack_margin : $cts_hold_margin}] \
        $prefix.cts_short.tsv
    if {$cts_hold_margin ne "off"} {
        repair_hold "clock tree stage" $cts_hold_margin $prefix.cts_repair.tsv
    }
    detailed_placement
}

# Global route and repair as at the global route stage
if {"groute" in $steps} {
    if {$stage ne "6_place"} {
        read_top_constraints
    }
    lassign $pin_column_block block_west block_east
    set dbu [$block getDbUnitsPerMicron]
    set m5 [[ord::get_db_tech] findLayer M5]
    foreach sram [$block getInsts] {
        if {[[$sram getMaster] getName] ne $sram_master} continue
        set box [$sram getBBox]
        odb::dbObstruction_create $block $m5 \
            [expr {[$box xMin] - round($block_west * $dbu)}] [$box yMin] \
            [expr {[$box xMin] + round($block_east * $dbu)}] [$box yMax]
    }
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -allow_congestion
    estimate_parasitics -global_routing
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_slack_margin
    set parasitics "global route estimate, routed again"
}

if {"groute_hold" in $steps} {
    report_short "global route stage" $hold_slack_margin $prefix.groute_short.tsv
    repair_hold "global route stage" $hold_slack_margin $prefix.groute_repair.tsv
    detailed_placement
    global_route -end_incremental
    global_route -allow_congestion
    estimate_parasitics -global_routing
}

# Detailed route and extraction, for hold as sign-off will see it
if {"route" in $steps} {
    lassign [split $signal_layers -] bottom_layer top_layer
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
        -output_drc $prefix.drc.rpt -verbose 0
    puts "detailed route violations: [drt::detailed_route_num_drvs]"
    extract_corner_parasitics $prefix.spef
    set parasitics "extracted, routed again"
}

# Hold repair on extracted wires, rerouted and extracted again
if {"route_hold" in $steps} {
    set route_hold_margin [expr {[info exists ::env(ROUTE_HOLD_MARGIN)] ? $::env(ROUTE_HOLD_MARGIN) : 10.0}]
    report_short "routed" $route_hold_margin $prefix.route_short.tsv
    set before [llength [hold_buffers]]
    tool_repair_routed $route_hold_margin 0 [list -ext_model_file $platform/rcx_patterns.rules] {}
    puts "repair on routes: [expr {[llength [hold_buffers]] - $before}] hold buffers"
    extract_corner_parasitics $prefix.repaired.spef
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

set records {}
array unset ::net_memo
puts "\nhold_classes: $stage after steps '$steps', parasitics: $parasitics"
puts "\nclock figures"
foreach scene {ss ff} {
    foreach {name value} [clock_figures $scene] {
        puts [format "  %-22s %-3s %8.1f" $name $scene $value]
    }
    foreach lane [top_lanes] {
        set pin [get_pins [$lane getName]/clk]
        lassign [lane_tree_delays $pin $scene] shortest longest
        lappend tree_paths($scene) $shortest $longest
    }
    puts [format "  %-22s %-3s %8.1f %8.1f" lane_tree_min_max $scene \
        [tcl::mathfunc::min {*}$tree_paths($scene)] [tcl::mathfunc::max {*}$tree_paths($scene)]]
}

set buffers [hold_buffers]
puts "\nhold buffers (holdN): [llength $buffers]"
set padded [buffer_table "hold buffers by class of the endpoint they pad" [trace_buffers $buffers] $prefix.buffers.tsv]
write_records $prefix.padded.tsv $padded

puts "\nworst hold at FF"
foreach path [find_timing_paths -path_delay min -scenes ff -group_path_count 8 -endpoint_path_count 1 -sort_by_slack] {
    set pin [get_property $path endpoint]
    set record [endpoint_record $pin]
    puts [format "  %8.2f  %-14s %s from %s" [get_property $path slack] [dict get $record class] \
        [get_full_name $pin] [get_full_name [get_property $path startpoint]]]
}

puts "\nslack"
foreach row [corner_slacks] {
    puts [format "  %-3s %-6s wns %8.2f tns %10.2f" {*}$row]
}
puts "\nhold_classes: tables in $reports"
