#==============================================================================
# abstract.tcl
# Top abstract for chip integration
#==============================================================================

foreach name {ABSTRACT_DB ABSTRACT_LEF} {
    if {![info exists ::env($name)]} {
        error "abstract: $name is not set"
    }
}

set supply_nets       {VDD VSS}
set strap_layer       M8
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7}

read_db $::env(ABSTRACT_DB)
set block [ord::get_db_block]
set tech  [ord::get_db_tech]

#------------------------------------------------------------------------------
# Supply pins
#------------------------------------------------------------------------------

# The layout's supply pins are its M9 straps. The M8 straps under them are
# joined to them by the grid's vias, so they are added to the same pins, and
# the chip grid may land on either layer.
foreach net_name $supply_nets {
    set net   [$block findNet $net_name]
    set bterm [$block findBTerm $net_name]
    if {$net eq "NULL" || $bterm eq "NULL"} {
        error "abstract: no supply pin $net_name"
    }
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "abstract: $net_name has [llength $pins] pins, expected one"
    }
    set pin [lindex $pins 0]

    set straps 0
    foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne $strap_layer} continue
            odb::dbBox_create $pin [$shape getTechLayer] \
                [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            incr straps
        }
    }
    if {$straps == 0} {
        error "abstract: $net_name has no $strap_layer straps"
    }
    puts "abstract: $net_name takes $straps $strap_layer straps into its pin"
}

#------------------------------------------------------------------------------
# Contents
#------------------------------------------------------------------------------

# The writer turns every shape in the block into an obstruction on its
# layer, which would also block the cells' implant layers and M8 and M9
# over the grid. The block is therefore emptied down to its pins in this
# session, which saves nothing, and the obstructions are made below. The
# spare cells and their tie nets are released from do-not-touch first.
foreach net [$block getNets] {
    $net setDoNotTouch 0
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach swire [$net getSWires] {
        odb::dbSWire_destroy $swire
    }
}
set cells [llength [$block getInsts]]
foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
foreach obstruction [$block getObstructions] {
    odb::dbObstruction_destroy $obstruction
}
puts "abstract: $cells instances and every wire taken out"

#------------------------------------------------------------------------------
# Obstructions
#------------------------------------------------------------------------------

# M1 to M7, which the top uses, are closed over the whole outline. M8 and M9
# stay open between the supply pins for the chip's own grid.
set die [$block getDieArea]
foreach name $obstructed_layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        error "abstract: no layer $name"
    }
    odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

file mkdir [file dirname $::env(ABSTRACT_LEF)]
write_abstract_lef $::env(ABSTRACT_LEF)
puts "abstract: wrote $::env(ABSTRACT_LEF)"
