#==============================================================================
# route.tcl
# Top detailed route
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

load_stage 8_groute
load_fast_corner

# Sign-off wants a buffer on every port, so repairs keep them.
tool_keep_port_buffers
read_top_constraints

#------------------------------------------------------------------------------
# Detailed route
#------------------------------------------------------------------------------

lassign [split $signal_layers -] bottom_layer top_layer
detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $build/9_route.drc.rpt \
    -verbose 1

set violations [drt::detailed_route_num_drvs]
puts "detailed route violations: $violations"
if {$violations > 0} {
    error "detailed route: $violations violations, see $build/9_route.drc.rpt"
}

#------------------------------------------------------------------------------
# Repair on extracted wires
#------------------------------------------------------------------------------

# The register that port budgets count from is picked again on extracted
# wires, as sign-off picks it.
extract_corner_parasitics $build/9_route.spef
read_top_constraints

# SRAM inputs get the extra hold uncertainty of the settings, since
# sign-off reads them lower than this session does.
set_clock_uncertainty -hold $sram_hold_uncertainty \
    [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "is_clock"]

unset_dont_use $hold_delay_cells
tool_repair_routed $routed_hold_margin $routed_setup_margin \
    [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]
set_dont_use $hold_delay_cells

set violations [drt::detailed_route_num_drvs]
puts "detailed route violations after hold repair: $violations"
if {$violations > 0} {
    error "detailed route: $violations violations after hold repair"
}

# Extraction drops the router's patches from the database, so the stage is
# saved ahead of it.
save_stage 9_route

#------------------------------------------------------------------------------
# Reports on extracted parasitics
#------------------------------------------------------------------------------

extract_corner_parasitics $build/9_route.spef
report_stage 9_route
