#==============================================================================
# floorplan.tcl
# Top outline, lanes, SRAM row, pins and taps
#==============================================================================

source flow/common.tcl
source flow/scan.tcl
source flow/rast_top/strip.tcl

load_netlist $build/synth/$level.v
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# The triangle data gate takes its enable straight from tri_valid, and the
# tree reaches a gate about 140 ps ahead of the registers, so its gating
# check needs the SLVT cell. Synthesis chose by ideal clocks, and later
# repairs keep each cell's threshold.
set data_gate [$block findInst $data_gate_cell]
if {$data_gate eq "NULL"} {
    error "floorplan: no $data_gate_cell"
}
set gate_master [[$data_gate getMaster] getName]
if {![string match *_ASAP7_75t_SL $gate_master]} {
    set fast_master [[ord::get_db] findMaster [regsub {_ASAP7_75t_L$} $gate_master _ASAP7_75t_SL]]
    if {$fast_master eq "NULL"} {
        error "floorplan: no SLVT twin of $gate_master"
    }
    $data_gate swapMaster $fast_master
}
puts "floorplan: $data_gate_cell is [[$data_gate getMaster] getName]"

#------------------------------------------------------------------------------
# Macros in data-flow order
#------------------------------------------------------------------------------

set lanes [top_lanes]
set lane_count [llength $lanes]
if {$lane_count != 2 * $lane_columns} {
    error "floorplan: $lane_count lanes for $lane_columns columns of two"
}

# Each lane's output FIFO is the one whose capture register loads its link.
proc fifo_of_lane {lane} {
    set net [[$lane findITerm link_valid] getNet]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $lane} {
            return [lindex [split [[$iterm getInst] getName] /] 0]
        }
    }
    error "floorplan: no load on the link of [$lane getName]"
}

proc srams_under {prefix} {
    global sram_master
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $sram_master && [string match $prefix/* [$inst getName]]} {
            lappend found $inst
        }
    }
    insts_by_name $found
}

# West to east: the input FIFO next to the triangle pins, then the output
# FIFOs of each lane column, south lane first, in column order. The drain
# keeps the east end, next to the output pins.
set lane_srams {}
for {set column 0} {$column < $lane_columns} {incr column} {
    foreach lane [list [lindex $lanes $column] [lindex $lanes [expr {$column + $lane_columns}]]] {
        lappend lane_srams {*}[srams_under [fifo_of_lane $lane]]
    }
}
set input_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master && $inst ni $lane_srams} {
        lappend input_srams $inst
    }
}
set input_srams [insts_by_name $input_srams]
set srams [concat $input_srams $lane_srams]
puts "floorplan: [llength $input_srams] input FIFO SRAMs, [llength $lane_srams] output FIFO SRAMs"

#------------------------------------------------------------------------------
# Areas
#------------------------------------------------------------------------------

proc master_um2 {master} {
    global dbu
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

set lane_master_db [[lindex $lanes 0] getMaster]
set sram_master_db [[lindex $srams 0] getMaster]
set lane_width  [expr {double([$lane_master_db getWidth]) / $dbu}]
set lane_height [expr {double([$lane_master_db getHeight]) / $dbu}]
set sram_width  [expr {double([$sram_master_db getWidth]) / $dbu}]
set sram_height [expr {double([$sram_master_db getHeight]) / $dbu}]
set lane_um2    [expr {$lane_count * [master_um2 $lane_master_db]}]
set sram_um2    [expr {[llength $srams] * [master_um2 $sram_master_db]}]

# Flops count at the size of their scan twins, which replace them in the
# next stage.
set cell_um2 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match BLOCK* [$master getType]]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [find_master $twin]
    }
    set cell_um2 [expr {$cell_um2 + [master_um2 $master]}]
}

# Data, address and enable inputs of the SRAMs that a signal drives. The
# write masks are tied and need no hold buffers.
set sram_clock_pins [lmap pin [get_lib_pins -quiet */$sram_master/* -filter "is_clock==1"] { get_name $pin }]
set hold_pins 0
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $sram_clock_pins} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
                set tied 1
            }
        }
        if {!$tied} {
            incr hold_pins
        }
    }
}
set hold_um2 [expr {$hold_pins * $hold_buffers_per_pin * [master_um2 [find_master $hold_buffer_cell]]}]

#------------------------------------------------------------------------------
# Outline
#------------------------------------------------------------------------------

foreach library [[ord::get_db] getLibs] {
    set site_master [$library findSite $site]
    if {$site_master ne "NULL"} break
}
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set tap_um2    [master_um2 [find_master $tap_cell]]

proc snap_up {value grid} {
    expr {ceil($value / $grid - 1e-9) * $grid}
}
proc snap_down {value grid} {
    expr {floor($value / $grid + 1e-9) * $grid}
}

# Offsets and orientations of the SRAMs along their row. In pairs, the
# first of each pair is mirrored so that its pins face its partner's, and
# the two share one pin space. An odd row starts with a single upright SRAM.
proc sram_row_layout {count} {
    global sram_pairs sram_pin_space sram_back_space sram_width sram_grid_x
    set layout {}
    set x $sram_pin_space
    if {!$sram_pairs} {
        for {set index 0} {$index < $count} {incr index} {
            set x [snap_up $x $sram_grid_x]
            lappend layout [list $x R0]
            set x [expr {$x + $sram_width + $sram_pin_space}]
        }
        return [list $layout [expr {$x - $sram_pin_space}]]
    }
    if {$count % 2} {
        set x [snap_up $x $sram_grid_x]
        lappend layout [list $x R0]
        set x [expr {$x + $sram_width}]
        incr count -1
    } else {
        set x 0.0
    }
    for {set index 0} {$index < $count} {incr index 2} {
        if {[llength $layout]} {
            set x [expr {$x + $sram_back_space}]
        }
        set x [snap_up $x $sram_grid_x]
        lappend layout [list $x MY]
        set x [snap_up [expr {$x + $sram_width + $sram_pin_space}] $sram_grid_x]
        lappend layout [list $x R0]
        set x [expr {$x + $sram_width}]
    }
    list $layout $x
}

# The SRAM row must fit the strip, which is as wide as the lane columns.
# Channels widen for it up to their limit.
lassign [sram_row_layout [llength $srams]] sram_layout sram_row
set lanes_wide [expr {$lane_columns * $lane_width}]
set channel    [expr {max($channel_min, ($sram_row - $lanes_wide) / ($lane_columns - 1))}]
if {$channel > $channel_max} {
    error [format "floorplan: the SRAM row of %.1f um needs channels of %.1f um" $sram_row $channel]
}

set lane_x [list [snap_up $core_margin $macro_grid_x]]
for {set column 1} {$column < $lane_columns} {incr column} {
    lappend lane_x [snap_up [expr {[lindex $lane_x end] + $lane_width + $channel}] $macro_grid_x]
}
set core_width [snap_up [expr {[lindex $lane_x end] + $lane_width - $core_margin}] $site_width]
set channels [lmap left [lrange $lane_x 0 end-1] right [lrange $lane_x 1 end] {
    expr {$right - $left - $lane_width}
}]

# The strip takes the larger of two heights. The first brings the core
# outside the lanes to the target utilization. The second gives the rows of
# the strip, its ends and the channels room for the top's cells after
# repair, and for the SRAM hold buffers, at the highest row density that
# still routes. Taps stand at both ends of every row piece and, staggered,
# every second tap distance.
set sram_rows    [expr {round($sram_height / $row_height)}]
set channel_rows [expr {2 * round(min($lane_height, $channel_row_reach) / $row_height)}]
set tap_estimate 0.0
foreach pass {1 2} {
    set outside_um2 [expr {($cell_um2 + $sram_um2 + $tap_estimate) * 100.0 / $utilization_pct}]
    set target_height [snap_up [expr {($outside_um2 + $lane_um2) / $core_width - 2 * $lane_height}] $row_height]
    set band_rows [expr {round($target_height / $row_height) - $sram_rows}]
    set tap_estimate [expr {($band_rows * (2 + $core_width / (2 * $tap_distance)) +
                             4 * $sram_rows + 2 * ($lane_columns - 1) * $channel_rows) * $tap_um2}]
}

set end_rows_um2     [expr {max(0.0, $core_width - $sram_row - 2 * $lane_halo_x) * $sram_height}]
set channel_rows_um2 [expr {($lane_columns - 1) * max(0.0, $channel - 2 * $lane_halo_x) * 2 * min($lane_height, $channel_row_reach)}]
set rows_um2         [expr {($cell_um2 * (1 + $repair_growth) + $hold_um2) / $row_density_max}]
set room_height      [snap_up [expr {$sram_height + 4 * $macro_halo_y + $macro_grid_y +
                                     max(0.0, $rows_um2 - $end_rows_um2 - $channel_rows_um2) / $core_width}] $row_height]
# The outline has a limit of its own. Where the strip for the target
# utilization would pass it, the strip stops at the limit and the core
# starts a little above the target.
set die_width    [expr {$core_width + 2 * $core_margin}]
set strip_limit  [snap_down [expr {$die_area_max / $die_width - 2 * $core_margin - 2 * $lane_height}] $row_height]
set strip_height [expr {min(max($target_height, $room_height), $strip_limit)}]
puts [format "strip %.2f um for %.0f%% utilization, %.2f um for %.0f um2 of rows (ends %.0f, channels %.0f), %.2f um for %.0f um2 of die" \
    $target_height $utilization_pct $room_height $rows_um2 $end_rows_um2 $channel_rows_um2 $strip_limit $die_area_max]
if {$room_height > $strip_limit} {
    puts "floorplan: the rows need a strip of [format %.2f $room_height] um, above the outline's limit"
}

set core_height [expr {2 * $lane_height + $strip_height}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "top outline %.3f x %.3f um (aspect %.3f, %.0f um2), strip %.3f um, SRAM row %.3f um, channels %s um" \
    $die_width $die_height [expr {$die_width / $die_height}] [expr {$die_width * $die_height}] $strip_height $sram_row \
    [join [lmap width $channels { format %.3f $width }] " "]]
puts [format "top cells %.1f um2 with scan, SRAMs %.1f um2, lanes %.1f um2, taps about %.1f um2" \
    $cell_um2 $sram_um2 $lane_um2 $tap_estimate]
puts [format "SRAM hold room: %d inputs, about %.1f um2 of buffers" $hold_pins $hold_um2]

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------

# South lanes stand upright with their pins on the north edge. North lanes
# are mirrored about the x axis, so their pins face the strip too.
set strip_bottom [expr {$core_margin + $lane_height}]
set strip_top    [expr {$strip_bottom + $strip_height}]
for {set index 0} {$index < $lane_count} {incr index} {
    set lane   [lindex $lanes $index]
    set column [expr {$index % $lane_columns}]
    if {$index < $lane_columns} {
        set y $core_margin
        set orient R0
    } else {
        set y $strip_top
        set orient MX
    }
    place_macro -macro_name [$lane getName] -location [list [lindex $lane_x $column] $y] -orientation $orient
    $lane setPlacementStatus FIRM
}

#------------------------------------------------------------------------------
# SRAM row
#------------------------------------------------------------------------------

# The row sits in the middle of the strip with every pin column facing
# west. The width left over goes to the west and east ends in proportion
# to the input register and the drain, the modules behind the triangle and
# the output ports.
proc module_um2 {prefix} {
    set um2 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $prefix/* [$inst getName]] && ![string match BLOCK* [[$inst getMaster] getType]]} {
            set um2 [expr {$um2 + [master_um2 [$inst getMaster]]}]
        }
    }
    return $um2
}

# The module of the first cell behind a port that is no buffer
proc port_module {port} {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    while {1} {
        set next "NULL"
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![is_buffer $master] && ![is_inverter $master]} {
                return [lindex [split [$inst getName] /] 0]
            }
            foreach other [$inst getITerms] {
                if {([$other isInputSignal] || [$other isOutputSignal]) && [$other getNet] ni [list $net NULL]} {
                    set next [$other getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            error "floorplan: no cell behind port $port"
        }
        set net $next
    }
}
set input_um2 [module_um2 [port_module tri_valid]]
set drain_um2 [module_um2 [port_module out_valid]]
set spare [expr {$core_width - $sram_row}]
set west_end [expr {$spare * $input_um2 / max(1.0, $input_um2 + $drain_um2)}]

# The row is centred in the strip on the M4 track grid, so that both bands
# get the same number of rows.
set sram_y [snap_down [expr {($strip_bottom + $strip_top - $sram_height) / 2}] $sram_grid_y]
set row_west [expr {$core_margin + $west_end}]
foreach sram $srams place $sram_layout {
    lassign $place offset orient
    set x [snap_up [expr {$row_west + $offset}] $sram_grid_x]
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation $orient
    $sram setPlacementStatus FIRM
}

# The keep-outs are kept on the macros too, where checks find them. An
# SRAM's pin space is part of its keep-out.
proc set_halo {macro west south east north} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    odb::dbBox_create $macro {*}[lmap side [list $west $south $east $north] { expr {round($side * $dbu)} }]
}
foreach lane $lanes {
    set_halo $lane $lane_halo_x $macro_halo_y $lane_halo_x $macro_halo_y
}
foreach sram $srams {
    if {[sram_pin_side $sram] eq "west"} {
        set_halo $sram $sram_pin_space $macro_halo_y $lane_halo_x $macro_halo_y
    } else {
        set_halo $sram $lane_halo_x $macro_halo_y $sram_pin_space $macro_halo_y
    }
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# The pins of release 1.1's floorplan are held for the first placement pass.
set pin_table  $pin_table_floorplan
set pin_status FIRM
source flow/rast_top/pins.tcl

#------------------------------------------------------------------------------
# Taps and rows
#------------------------------------------------------------------------------

# Rows are cut around every macro, and then out of each SRAM's pin space
# over the SRAM's height, before the taps go in.
cut_rows -halo_width_x $lane_halo_x -halo_width_y $macro_halo_y

proc cut_rows_across {west south east north} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    lassign [lmap value [list $west $south $east $north] { expr {round($value * $dbu)} }] x0 y0 x1 y1
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        set site [$row getSite]
        set site_width [$site getWidth]
        lassign [$row getOrigin] origin_x origin_y
        set name [$row getName]
        set orient [$row getOrient]
        set spacing [$row getSpacing]
        set west_sites [expr {($x0 - $origin_x) / $spacing}]
        set east_start [expr {$origin_x + (($x1 - $origin_x + $spacing - 1) / $spacing) * $spacing}]
        set east_sites [expr {([$box xMax] - $east_start) / $spacing}]
        odb::dbRow_destroy $row
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_w $site $origin_x $origin_y $orient HORIZONTAL $west_sites $spacing
        }
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_e $site $east_start $origin_y $orient HORIZONTAL $east_sites $spacing
        }
    }
}

set dbu [$block getDbUnitsPerMicron]
foreach sram $srams {
    set box [$sram getBBox]
    lassign [sram_pin_space_span $sram] west east
    cut_rows_across $west [expr {double([$box yMin]) / $dbu - $macro_halo_y}] \
                    $east [expr {double([$box yMax]) / $dbu + $macro_halo_y}]
}

lassign [strip_span] strip_south strip_north
set core [$block getCoreArea]
foreach left [lrange [lane_column_spans] 0 end-1] right [lrange [lane_column_spans] 1 end] {
    set west [lindex $left 1]
    set east [lindex $right 0]
    cut_rows_across $west [expr {double([$core yMin]) / $dbu}] $east [expr {$strip_south - $channel_row_reach}]
    cut_rows_across $west [expr {$strip_north + $channel_row_reach}] $east [expr {double([$core yMax]) / $dbu}]
}

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $lane_halo_x \
    -halo_width_y   $macro_halo_y

report_top_utilization $build/1_floorplan.utilization.rpt
save_stage 1_floorplan
