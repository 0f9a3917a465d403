#==============================================================================
# cts.tcl
# Lane clock tree and repair at SS and FF
#==============================================================================

source flow/common.tcl
source flow/rast_lane/corners.tcl

load_stage 6_place

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The root gate, the register-group gates and the few flops on the ungated
# clock form one tree, so the skew bound holds across the gated branches.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    {*}[tool_clock_tree_options $clock_max_skew $clock_max_slew 0]
report_cts -out_file $build/7_cts.tree.rpt

# Spare flops and their tie nets are held from the tree on
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}

#------------------------------------------------------------------------------
# Scan order by clock leaf
#------------------------------------------------------------------------------

# The chain was stitched by location before the tree. A hop between two
# leaves meets their skew and took a hold buffer three times as often as a
# hop inside one leaf, so the chain is ordered again leaf by leaf.
source flow/scan.tcl
foreach chain $scan_chains {
    lassign $chain in_port out_port
    set old [scan_chain_flops $in_port]
    set new [scan_leaf_order $old $in_port $scan_bin $scan_ordered [scan_leaf_ancestry $old]]
    scan_restitch $in_port $out_port $old $new
    set hops [scan_hop_buffers $new $scan_hop_limit $scan_hop_buffer]
    puts "scan chain $in_port to $out_port: [llength $new] flops on [scan_leaf_count $new] clock leaves, [scan_leaf_hops $new] hops between leaves, $hops hop buffers"
}

#------------------------------------------------------------------------------
# Repair at both corners
#------------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the constraints
# are read again once the tree stands. They source the platform's wire
# values, so the clock layer is set again after them.
load_fast_corner

# Sign-off wants a buffer on every port, so repairs keep them.
tool_keep_port_buffers
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Sign-off picks the register that port budgets count from on its wires,
# so the constraints are read again on the estimated ones.
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin {*}[tool_hold_repair_options]
detailed_placement
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
