#==============================================================================
# place.tcl
# Top global placement, timing driven
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl

load_stage 3_pdn

#------------------------------------------------------------------------------
# Routing layers
#------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

#------------------------------------------------------------------------------
# Tie cells
#------------------------------------------------------------------------------

# The SRAM write masks are tied high, and each mask pin loads 25 fF. A tie
# cell for each pin costs less than the buffer tree that one tie for all of
# them needs.
set block [ord::get_db_block]
foreach port $tie_ports {
    repair_tie_fanout -separation $tie_separation $port
}

#------------------------------------------------------------------------------
# Hold-buffer room
#------------------------------------------------------------------------------

# Global placement keeps the density low across the strip at each SRAM's
# pin column, so that the cells which drive the SRAM leave sites for its
# hold buffers. The blockages serve global placement only and go again
# before the checkpoint, since detailed placement would take them as hard.
lassign [strip_span] strip_bottom strip_top
set dbu [$block getDbUnitsPerMicron]
set core_west [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set hold_rooms {}
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    lassign [sram_pin_space_span $sram] west east
    set room_west [expr {max($core_west, $west - $hold_room_width / 2)}]
    set room_east [expr {$east + $hold_room_width / 2}]
    lappend hold_rooms [create_blockage \
        -region [list $room_west $strip_bottom $room_east $strip_top] \
        -max_density $hold_room_density]
}

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# The first pass places the cells against the macros' pins and release
# 1.1's floorplan pins, held in place, the pins then take their released
# places, and the second pass places the cells with timing. The first pass
# sets the clock tree: on the same netlist it took 316 buffers this way,
# 569 with floorplan pins in the pin placer's netlist order, and 665 with the
# released pins from the start.
global_placement -skip_io -density $place_density
set pin_table  $pin_table_released
set pin_status PLACED
source flow/rast_top/pins.tcl

global_placement -timing_driven -density $place_density

foreach room $hold_rooms {
    odb::dbBlockage_destroy $room
}

#------------------------------------------------------------------------------
# SRAM clock gates
#------------------------------------------------------------------------------

# Each SRAM clock pin hangs on a clock gate of its own in the SRAM wrapper,
# and the tree reaches the SRAM only through that gate. The gate goes to
# the band row beside the pin, so that the gated net stays short and the
# SRAM is clocked within the gate's delay of the flops beside it. Detailed
# placement makes the spot legal.
set sram_clock_pins [lmap pin [get_lib_pins -quiet */$sram_master/* -filter "is_clock==1"] { get_name $pin }]
set moved 0
foreach sram [$block getInsts] {
    if {[[$sram getMaster] getName] ne $sram_master} continue
    set sram_box [$sram getBBox]
    foreach pin $sram_clock_pins {
        set iterm [$sram findITerm $pin]
        set pin_box [$iterm getBBox]
        set middle [expr {([$sram_box yMin] + [$sram_box yMax]) / 2}]
        foreach driver [[$iterm getNet] getITerms] {
            if {![$driver isOutputSignal]} continue
            set gate [$driver getInst]
            set gate_box [$gate getBBox]
            if {[sram_pin_side $sram] eq "west"} {
                set x [expr {[$pin_box xMin] - [$gate_box dx]}]
            } else {
                set x [$pin_box xMax]
            }
            if {[$pin_box yMin] > $middle} {
                set y [expr {[$sram_box yMax] + round($macro_halo_y * $dbu)}]
            } else {
                set y [expr {[$sram_box yMin] - round($macro_halo_y * $dbu) - [$gate_box dy]}]
            }
            $gate setLocation $x $y
            incr moved
        }
    }
}
puts "SRAM clock gates moved beside their pins: $moved"

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_top_utilization $build/4_gplace.utilization.rpt
save_stage 4_gplace
