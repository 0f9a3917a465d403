#==============================================================================
# groute.tcl
# Lane global route and repair on routes
#==============================================================================

source flow/common.tcl
source flow/rast_lane/corners.tcl

load_stage 7_cts
load_fast_corner

# Sign-off wants a buffer on every port, so repairs keep them.
tool_keep_port_buffers
read_constraints 1

#------------------------------------------------------------------------------
# Global route
#------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose

#------------------------------------------------------------------------------
# Repair on global routes
#------------------------------------------------------------------------------

# The register that port budgets count from is picked again on the routes.
estimate_parasitics -global_routing
read_constraints 1

global_route -start_incremental
repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin {*}[tool_hold_repair_options]
detailed_placement
global_route -end_incremental
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Overflow and antennas
#------------------------------------------------------------------------------

# The kit's LEF states no antenna rules and holds no diode, so antennas are
# neither checked nor repaired on this kit.

# An incremental route writes no congestion report, and the router accepts
# overflowed edges that still have free tracks. The repaired design is
# therefore routed once more in full, and every overflowed gcell edge in its
# report counts. A clean route writes no report at all.
set congestion $build/8_groute.congestion.rpt
file delete $congestion
global_route -verbose -congestion_report_file $congestion
set overflow 0
if {[file exists $congestion]} {
    set channel [open $congestion]
    set overflow [regexp -all {violation type:} [read $channel]]
    close $channel
}
puts "global route overflow: $overflow gcell edges"
if {$overflow > 0} {
    error "global route: $overflow gcell edges over capacity, see $congestion"
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -global_routing
report_stage 8_groute
save_stage 8_groute
