#==============================================================================
# stitch.tcl
# Lane scan chain by location and enable tree
#==============================================================================

source flow/common.tcl
source flow/scan.tcl

load_stage 4_gplace

#------------------------------------------------------------------------------
# Chains
#------------------------------------------------------------------------------

foreach chain $scan_chains {
    lassign $chain in_port out_port patterns
    set flops [scan_flops $patterns]
    set order [scan_order $flops $in_port $scan_bin $scan_ordered]
    set length [scan_stitch $in_port $out_port $order]
    set hops [scan_hop_buffers $order $scan_hop_limit $scan_hop_buffer]
    puts "scan chain $in_port to $out_port: $length flops, $hops hop buffers"
}

foreach inst [scan_flops *] {
    set held [[$inst findITerm SI] getNet]
    if {$held eq "NULL" || $held eq [[$inst findITerm D] getNet]} {
        error "stitch: [$inst getName] is in no chain"
    }
}

#------------------------------------------------------------------------------
# Scan enable
#------------------------------------------------------------------------------

set buffers [scan_enable_tree scan_en $scan_enable_buffer $scan_enable_tile]
puts "scan enable tree: $buffers tile buffers"

detailed_placement
global_connect
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_utilization $build/5_stitch.utilization.rpt
save_stage 5_stitch
