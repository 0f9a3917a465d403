#==============================================================================
# scan_swap.tcl
# Plain flops replaced by their scan twins
#==============================================================================

source flow/common.tcl
source flow/scan.tcl

load_stage 1_floorplan

set swapped [scan_swap_flops scan_en]
puts "scan flops swapped in: $swapped"

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        error "scan swap: [$inst getName] has no scan twin"
    }
}

report_utilization $build/2_scan.utilization.rpt
save_stage 2_scan
