#==============================================================================
# pins.tcl
# Top pins by edge and data flow
#==============================================================================

proc ports_by_bit {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

lassign [strip_span] pin_strip_bottom pin_strip_top
set pin_west  [concat tri_valid [ports_by_bit tri_data*] tri_ready]
set pin_east  [concat out_ready out_valid [ports_by_bit out_data*]]
set pin_south [concat clk rst_n pclk presetn scan_en psel penable pwrite \
                      [ports_by_bit paddr*] [ports_by_bit pwdata*] [ports_by_bit prdata*] pready pslverr]

# Each lane column takes the chain ends of its two lanes. The top's own
# chains leave with the clocks and APB.
set pin_columns {}
foreach chain $scan_chains {
    lassign $chain in_port out_port through
    set lane [[ord::get_db_block] findInst $through]
    if {$lane eq "NULL"} {
        lappend pin_south $in_port $out_port
        continue
    }
    set lane_west [expr {double([[$lane getBBox] xMin]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
    foreach span [lane_column_spans] {
        if {abs([lindex $span 0] - $lane_west) < 0.001} {
            dict lappend pin_columns $span $in_port $out_port
        }
    }
}

set pin_placed [concat $pin_west $pin_east $pin_south {*}[dict values $pin_columns]]
set pin_signals [lmap bterm [[ord::get_db_block] getBTerms] {
    expr {[$bterm getSigType] in {POWER GROUND} ? [continue] : [$bterm getName]}
}]
set missing [lmap name $pin_signals {
    expr {$name in $pin_placed ? [continue] : $name}
}]
if {[llength $missing] || [llength $pin_placed] != [llength $pin_signals]} {
    error "pins: no edge for {$missing}"
}

# The database keeps the constraints of an earlier placement of the pins.
clear_io_pin_constraints

# Triangle input and output stay within the strip's height, so that their
# wires reach the input register and the drain without crossing a lane.
set_io_pin_constraint -pin_names $pin_west -region [format "left:%.3f-%.3f" $pin_strip_bottom $pin_strip_top]
set_io_pin_constraint -pin_names $pin_east -region [format "right:%.3f-%.3f" $pin_strip_bottom $pin_strip_top]
set_io_pin_constraint -pin_names $pin_south -region bottom:*
dict for {span names} $pin_columns {
    set_io_pin_constraint -pin_names $names -region [format "bottom:%.3f-%.3f" {*}$span]
}

place_pins \
    -hor_layers $side_pin_layers \
    -ver_layers $south_pin_layer \
    -corner_avoidance $pin_corner_space \
    -min_distance $pin_pitch_tracks -min_distance_in_tracks
