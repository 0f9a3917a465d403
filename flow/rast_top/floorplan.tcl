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

# The SRAM row, with the pin space west of each, must fit the strip, which
# is as wide as the lane columns. Channels widen for it up to their limit.
set sram_pitch [snap_up [expr {$sram_width + $sram_pin_space}] $sram_grid_x]
set sram_row   [expr {[llength $srams] * $sram_pitch + $sram_pin_space + $sram_grid_x}]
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

# Rows stop this far from the sides of lanes and SRAMs, which clears the
# channels and the pin space between SRAMs of rows.
set macro_halo_x [expr {max([tcl::mathfunc::max {*}$channels] / 2.0, $sram_pin_space) + $site_width}]

# The strip takes the larger of two heights. The first brings the core
# outside the lanes to the target utilization. The second gives the rows of
# the logic bands and beside the SRAM row room for the top's cells after
# repair, and for the SRAM hold buffers, at the highest row density that
# still routes. Taps stand at both ends of every row piece and, staggered,
# every second tap distance.
set sram_rows [expr {round($sram_height / $row_height)}]
set tap_estimate 0.0
foreach pass {1 2} {
    set outside_um2 [expr {($cell_um2 + $sram_um2 + $tap_estimate) * 100.0 / $utilization_pct}]
    set target_height [snap_up [expr {($outside_um2 + $lane_um2) / $core_width - 2 * $lane_height}] $row_height]
    set band_rows [expr {round($target_height / $row_height) - $sram_rows}]
    set tap_estimate [expr {($band_rows * (2 + $core_width / (2 * $tap_distance)) + 4 * $sram_rows) * $tap_um2}]
}

set end_rows_um2 [expr {max(0.0, $core_width - $sram_row - 2 * $macro_halo_x) * $sram_height}]
set rows_um2     [expr {($cell_um2 * (1 + $repair_growth) + $hold_um2) / $row_density_max}]
set room_height  [snap_up [expr {$sram_height + 4 * $macro_halo_y + $macro_grid_y +
                                 max(0.0, $rows_um2 - $end_rows_um2) / $core_width}] $row_height]
set strip_height [expr {max($target_height, $room_height)}]
puts [format "strip %.2f um for %.0f%% utilization, %.2f um for %.0f um2 of rows" \
    $target_height $utilization_pct $room_height $rows_um2]

set core_height [expr {2 * $lane_height + $strip_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
initialize_floorplan \
    -site      $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin \
                     [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

puts [format "top outline %.3f x %.3f um (aspect %.3f), strip %.3f um, channels %s um" \
    $die_width $die_height [expr {$die_width / $die_height}] $strip_height \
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

set sram_y [snap_down [expr {($strip_bottom + $strip_top - $sram_height) / 2}] $macro_grid_y]
set x [snap_up [expr {$core_margin + $west_end + $sram_pin_space}] $sram_grid_x]
foreach sram $srams {
    place_macro -macro_name [$sram getName] -location [list $x $sram_y] -orientation R0
    $sram setPlacementStatus FIRM
    set x [expr {$x + $sram_pitch}]
}

# The keep-outs are kept on the macros too, where checks find them.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
foreach macro [concat $lanes $srams] {
    odb::dbBox_create $macro $halo_x $halo_y $halo_x $halo_y
}

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

source flow/rast_top/pins.tcl

#------------------------------------------------------------------------------
# Taps and rows
#------------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $macro_halo_x \
    -halo_width_y   $macro_halo_y

report_top_utilization $build/1_floorplan.utilization.rpt
save_stage 1_floorplan
