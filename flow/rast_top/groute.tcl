#==============================================================================
# groute.tcl
# Top global route and repair on routes
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

load_stage 7_cts
load_fast_corner

# Sign-off wants a buffer on every port, so repairs keep them.
tool_keep_port_buffers
read_top_constraints
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# SRAM pin columns
#------------------------------------------------------------------------------

lassign $pin_column_block block_west block_east
set m5 [[ord::get_db_tech] findLayer M5]
set blocked 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set box [$sram getBBox]
    if {[sram_pin_side $sram] eq "west"} {
        set x0 [expr {[$box xMin] - round($block_west * $dbu)}]
        set x1 [expr {[$box xMin] + round($block_east * $dbu)}]
    } else {
        set x0 [expr {[$box xMax] - round($block_east * $dbu)}]
        set x1 [expr {[$box xMax] + round($block_west * $dbu)}]
    }
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] $x1 [$box yMax]
    incr blocked
}
puts "M5 blocked over $blocked SRAM pin columns"

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

proc route_with_reserve {} {
    global signal_layers clock_layers layer_adjustments
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

route_with_reserve
global_route -verbose -allow_congestion

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

# The register that port budgets count from is picked again on the routes.
estimate_parasitics -global_routing
read_top_constraints

global_route -start_incremental
repair_timing -setup -setup_margin $setup_slack_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $hold_slack_margin -setup_margin $hold_setup_margin {*}[tool_hold_repair_options] -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Overflow and antennas
#------------------------------------------------------------------------------

# The kit's LEF states no antenna rules and holds no diode, so antennas are
# neither checked nor repaired on this kit.

# Gcell edges over capacity in a full route, from its congestion report. A
# clean route writes none, but it would write the markers that an earlier
# route left in the database, so those go first.
proc full_route_overflow {report} {
    set block [ord::get_db_block]
    set markers [$block findMarkerCategory "Global route"]
    if {$markers ne "NULL"} {
        odb::dbMarkerCategory_destroy $markers
    }
    file delete $report
    global_route -verbose -allow_congestion -congestion_report_file $report
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow [regexp -all {violation type:} [read $channel]]
        close $channel
    }
    return $overflow
}

# The repaired design is routed in full on the tracks that there are, and
# no gcell edge may be over. The route that the detailed router follows
# keeps the reserve of every layer. It ends about one track over on a few
# gcell edges where the broadcast and drain buses cross lane column 2 and
# the pins of its SRAMs leave their channels, which is reported but does
# not stop the flow, since the detailed router closed on it.
set_global_routing_layer_adjustment $signal_layers 0.0
set overflow [full_route_overflow $build/8_groute.tracks.rpt]
puts "global route overflow on the tracks: $overflow gcell edges"
if {$overflow > 0} {
    error "global route: $overflow gcell edges over their tracks, see $build/8_groute.tracks.rpt"
}

route_with_reserve
set reserve_overflow [full_route_overflow $build/8_groute.congestion.rpt]
puts "global route overflow into the reserve: $reserve_overflow gcell edges"

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_groute
set channel [open $build/8_groute.summary.rpt a]
puts -nonewline $channel [summary_line overflow_edges $overflow]
puts -nonewline $channel [summary_line reserve_overflow_edges $reserve_overflow]
close $channel
save_stage 8_groute
