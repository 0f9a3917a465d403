#==============================================================================
# floorplan.tcl
# Lane outline, pins on the strip edge and taps
#==============================================================================

source flow/common.tcl
source flow/scan.tcl

load_netlist $build/synth/$level.v
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

#------------------------------------------------------------------------------
# Cell area with scan flops
#------------------------------------------------------------------------------

# Flops are counted at the size of their scan twins, which replace them in
# the next stage.
set cell_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [find_master $twin]
    }
    set cell_um2 [expr {$cell_um2 + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width  [expr {double([$site_master getWidth]) / $dbu}]
set row_height  [expr {double([$site_master getHeight]) / $dbu}]
set tap_master  [find_master $tap_cell]
set tap_um2     [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
lassign $core_margin margin_bottom margin_top margin_left margin_right

# Every port gets its own M5 track pair on the north edge, so the pin row
# sets the narrowest core.
set pin_track  [expr {double([[[ord::get_db_tech] findLayer $pin_layer] getPitch]) / $dbu}]
set pin_count  [llength [get_ports *]]
set pin_row    [expr {$pin_count * $pin_pitch_tracks * $pin_track + 2 * $pin_corner_space}]
set min_width  [expr {$pin_row - $margin_left - $margin_right}]

# Taps stand at both row ends and, staggered, every second tap distance
# along a row. Their area counts towards the utilization too, so the core is
# sized twice.
set tap_estimate 0.0
foreach pass {1 2} {
    set core_um2   [expr {($cell_um2 + $tap_estimate) * 100.0 / $utilization_pct}]
    set core_width [expr {max($min_width, sqrt($core_um2 / $aspect_ratio))}]
    set sites      [expr {int(ceil($core_width / $site_width))}]
    set core_width [expr {$sites * $site_width}]
    set rows       [expr {int(round($core_um2 / $core_width / $row_height))}]
    set core_height [expr {$rows * $row_height}]
    set tap_estimate [expr {$rows * (2 + $core_width / (2 * $tap_distance)) * $tap_um2}]
}

puts [format "sized core %.3f x %.3f um, %d rows" $core_width $core_height $rows]
if {[info exists core_sites]} {
    set core_width  [expr {$core_sites * $site_width}]
    set rows        $core_rows
    set core_height [expr {$rows * $row_height}]
    if {$core_width < $min_width} {
        error "floorplan: the pin row needs $min_width um of core"
    }
}

set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]
initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom \
                     [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "lane outline %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $die_width $die_height $core_width $core_height $rows]

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# West to east in the order of the data flow: triangle input first, since it
# arrives from the input FIFO at the west end of the strip, then the
# configuration, clock and reset, and the link to the output FIFO last. The
# chain enters at the west end and leaves at the east end.
proc ports_by_bit {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

set pin_order [concat \
    scan_in \
    tri_wake tri_valid [ports_by_bit tri_data*] tri_credit \
    [ports_by_bit cfg_cull*] [ports_by_bit cfg_scissor*] \
    clk rst_n scan_en \
    link_credit link_valid [ports_by_bit link_data*] \
    scan_out]

foreach port [get_ports *] {
    if {[get_name $port] ni $pin_order} {
        error "floorplan: [get_name $port] has no place in the pin order"
    }
}
if {[llength $pin_order] != $pin_count} {
    error "floorplan: the pin order names ports that the lane lacks"
}

set_io_pin_constraint -pin_names $pin_order -region $pin_edge:*
set_io_pin_constraint -pin_names $pin_order -group -order
place_pins \
    -hor_layers M4 \
    -ver_layers $pin_layer \
    -corner_avoidance $pin_corner_space \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks

#------------------------------------------------------------------------------
# Taps
#------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell

report_utilization $build/1_floorplan.utilization.rpt
save_stage 1_floorplan
