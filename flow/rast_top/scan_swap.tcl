#==============================================================================
# scan_swap.tcl
# Top flops replaced by their scan twins
#==============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/rast_top/strip.tcl

load_stage 1_floorplan

# The lanes are hardened with their own scan flops, so only the top's own
# flops are swapped here.
set swapped [scan_swap_flops scan_en]
puts "scan flops swapped in: $swapped"

set plain [lmap inst [[ord::get_db_block] getInsts] {
    expr {[string match DFF* [[$inst getMaster] getName]] ? [$inst getName] : [continue]}
}]
if {[llength $plain]} {
    error "scan swap: flops without a scan twin: [lrange $plain 0 9]"
}

report_top_utilization $build/2_scan.utilization.rpt
save_stage 2_scan
