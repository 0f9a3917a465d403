#==============================================================================
# layout_options.tcl
# laypnr's own options and commands for the layout stages
#==============================================================================

# Clock tree limits on skew and slew, and pin latencies built as skew
proc tool_clock_tree_options {max_skew max_slew latency_as_skew} {
    set options [list -max_skew $max_skew -max_slew $max_slew]
    if {$latency_as_skew} {
        lappend options -latency_as_skew
    }
    return $options
}

# Hold repair pads only the ends below its margin
proc tool_hold_repair_options {} {
    return {-hold_missed_only}
}

# Later repairs keep the buffers on the ports
proc tool_keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Placement and repairs price power beside area and delay: 1 % of power is
# worth 1 % of area, registers' clock pins are priced by their clocks, and
# global placement lines registers up for their clock.
proc tool_power_price {} {
    set_opt_config -area_per_power 1
}

# Repair on extracted wires of a routed design, routing and extracting again
# after each round. The kit states no antenna rule, so the antenna pass is
# left out.
proc tool_repair_routed {hold_margin setup_margin extract_args route_args} {
    repair_routed_timing \
        -skip_antennas \
        -hold_margin  $hold_margin \
        -setup_margin $setup_margin \
        -extract_args $extract_args \
        -hold_args    [tool_hold_repair_options] \
        -route_args   $route_args
}
