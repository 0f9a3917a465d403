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

#------------------------------------------------------------------------------
# Repair at both corners
#------------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the constraints
# are read again once the tree stands. They source the platform's wire
# values, so the clock layer is set again after them.
load_fast_corner
read_constraints 1
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_slack_margin
repair_timing -hold -hold_margin $hold_slack_margin
detailed_placement
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
