#==============================================================================
# route.tcl
# Lane detailed route
#==============================================================================

source flow/common.tcl
source flow/rast_lane/corners.tcl

load_stage 8_groute
load_fast_corner

# Sign-off wants a buffer on every port, so repairs keep them.
tool_keep_port_buffers
read_constraints 1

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

# The repairs before routing pad only the ends below their margin, and some
# ends lose a few ps from global routes to extraction, so timing is repaired
# once more on extracted wires. Sign-off picks the register that port
# budgets count from on extracted wires, so the constraints are read again
# on them first.
extract_corner_parasitics $build/9_route.spef
read_constraints 1
tool_repair_routed $routed_hold_margin $routed_setup_margin \
    [list -ext_model_file $platform/rcx_patterns.rules] \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer]

set violations [drt::detailed_route_num_drvs]
puts "detailed route violations after repair: $violations"
if {$violations > 0} {
    error "detailed route: $violations violations after repair"
}

#------------------------------------------------------------------------------
# Threshold recovery
#------------------------------------------------------------------------------

# With fewer hold buffers, all LVT, the SLVT share of the block rose above
# that of release 1.0. Logic cells whose outputs hold more setup slack than
# recover_slack go from SLVT back to their LVT twins. A twin keeps the
# footprint, so no wire moves, and the slack is measured before any swap.
# Registers and the clock tree keep their cells, so that no clock arrival
# and no hold check moves. So do the cells on paths from and to the ports,
# so that the lane's timing views, which the top's tree and repairs read,
# stay as they were: a swap there moved the top's triangle inputs 35 ps.
set port_cells {}
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -only_cells -flat] \
                     [get_fanin -to [all_outputs] -only_cells -flat]] {
    dict set port_cells [get_full_name $cell] 1
}
set recover {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)SL$} $master -> stem]} continue
    if {[regexp {^(ICG|DFF|SDF|DHL|DLL)} $master]} continue
    if {[dict exists $port_cells [$inst getName]]} continue
    set worst ""
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        if {[[$iterm getNet] getSigType] eq "CLOCK"} {
            set worst ""
            break
        }
        set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    if {$worst ne "" && $worst > $recover_slack} {
        lappend recover $inst ${stem}L
    }
}
foreach {inst twin} $recover {
    replace_cell [get_cells [$inst getName]] $twin
}
puts "threshold recovery: [expr {[llength $recover] / 2}] SLVT cells to LVT"

# Extraction drops the router's patches from the database, so the stage is
# saved ahead of it.
save_stage 9_route

#------------------------------------------------------------------------------
# Reports on extracted parasitics
#------------------------------------------------------------------------------

extract_corner_parasitics $build/9_route.spef
report_stage 9_route
