#==============================================================================
# place.tcl
# Lane global placement, timing driven
#==============================================================================

source flow/common.tcl

load_stage 3_pdn

# The adjoint multipliers are the densest wiring of the lane. Routability
# mode spreads them, where timing mode alone left two gcell edges there a
# track over at global route.
global_placement -timing_driven -routability_driven -density $place_density
global_connect

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_utilization $build/4_gplace.utilization.rpt
save_stage 4_gplace
