#==============================================================================
# cts.tcl
# Top clock tree, port buffers and repair at SS and FF
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

load_stage 6_place
load_fast_corner
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# Every SRAM clock pin hangs on a clock gate of its own beside the SRAM, so
# the tree reaches it over the register tree. The latencies on SRAM and lane
# pins are built as skew and then removed by the tree builder.
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master"] -filter "is_clock"]
set lane_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $lane_master"] -filter "is_clock"]
set_clock_latency [expr {-$sram_clock_lead}] $sram_clock_pins
set_clock_latency $lane_clock_lag $lane_clock_pins

# Only the root nets keep the doubled spacing. With it on half the levels,
# about twenty more gcell edges went over capacity in the strip's middle.
clock_tree_synthesis \
    -buf_list       $clock_buffers \
    -root_buf       $clock_root_buffer \
    -apply_ndr      root_only \
    {*}[tool_clock_tree_options $clock_max_skew $clock_max_slew 1]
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

# No net of the tree drives both a lane and an SRAM clock gate.
set lane_nets {}
foreach lane [top_lanes] {
    dict set lane_nets [[$lane findITerm clk] getNet] 1
}
foreach pin $sram_clock_pins {
    set gate_net [[$block findITerm [get_full_name $pin]] getNet]
    foreach iterm [$gate_net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set feed [[[$iterm getInst] findITerm CLK] getNet]
        if {[dict exists $lane_nets $feed]} {
            error "cts: [get_full_name $pin] is clocked from the lanes' branch"
        }
    }
}

#------------------------------------------------------------------------------
# Constraints with the tree
#------------------------------------------------------------------------------

# Port budgets count from the registers' mean arrival, so the constraints
# are read again once the tree stands. They source the platform's wire
# values, so the clock layer is set again after them.
read_top_constraints
set_wire_rc -clock -layer $clock_wire_layer

#------------------------------------------------------------------------------
# Scan order by clock leaf
#------------------------------------------------------------------------------

# The chains of the top's own flops were stitched by location before the
# tree, and their hops between leaves took most of the scan hold buffers.
# Each is ordered again leaf by leaf, with its synchronizer groups whole and
# in order, and no chain ends on a first stage. The leaves follow one
# another through the tree, siblings first.
source flow/scan.tcl
set groups_file [open $build/5_stitch.sync_groups.txt]
set sync_lines [split [string trim [read $groups_file]] \n]
close $groups_file
foreach chain $scan_chains {
    lassign $chain in_port out_port through
    if {[$block findInst $through] ne "NULL"} continue
    set groups {}
    foreach line $sync_lines {
        if {[lindex $line 0] eq $in_port} {
            lappend groups [lrange $line 1 end]
        }
    }
    set old [scan_chain_flops $in_port]

    # The reset synchronizers take their D from a port that the constraints
    # time, so stitching found no group for them. Their stages are kept
    # together by name, stage 1 first.
    set grouped [concat {*}$groups]
    foreach inst $old {
        set name [$inst getName]
        if {![string match $scan_first_stages $name] || $name in $grouped} continue
        set group [list $name]
        for {set stage 2} {1} {incr stage} {
            set next [$block findInst [string map [list stage1 stage$stage] $name]]
            if {$next eq "NULL" || $next ni $old} break
            lappend group [$next getName]
        }
        lappend groups $group
    }
    set heads [lmap group $groups { $block findInst [lindex $group 0] }]
    set ancestry [scan_leaf_ancestry $old]
    set new [scan_leaf_order $old $in_port $scan_bin $groups $ancestry]
    set new [end_off_first_stage $new $heads]
    scan_restitch $in_port $out_port $old $new
    set hops [scan_hop_buffers $new $scan_hop_limit $scan_hop_buffer]
    puts "scan chain $in_port to $out_port: [llength $new] flops on [scan_leaf_count $new] clock leaves, [scan_leaf_hops $new] hops between leaves, $hops hop buffers"
}

#------------------------------------------------------------------------------
# Port buffers
#------------------------------------------------------------------------------

# Placement repairs took out the input buffers that stood alone. Sign-off
# wants one on every port, so they are put back and kept.
tool_keep_port_buffers
buffer_ports -buffer_cell $port_buffer_cell

#------------------------------------------------------------------------------
# Repair at both corners
#------------------------------------------------------------------------------

# Sign-off picks the register that port budgets count from on its wires,
# so the constraints are read again on the estimated ones.
estimate_parasitics -placement
read_top_constraints
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_slack_margin
unset_dont_use $hold_delay_cells
repair_timing -hold -hold_margin $cts_hold_slack_margin -setup_margin $hold_setup_margin {*}[tool_hold_repair_options] -max_buffer_percent $hold_buffer_percent
set_dont_use $hold_delay_cells
detailed_placement
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

estimate_parasitics -placement
report_stage 7_cts
save_stage 7_cts
