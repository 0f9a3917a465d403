#==============================================================================
# pins.tcl
# Top pins from a table of release 1.1
#==============================================================================

# Chip integration builds on release 1.1's abstract, so every pin takes its
# layer and shape from a table of that release, whatever the netlist's order.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set tech  [ord::get_db_tech]

set channel [open $pin_table]
set placed {}
foreach line [split [read $channel] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name layer_name x0 y0 x1 y1
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: $name of the table is no port of the design"
    }
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "pins: no layer $layer_name for $name"
    }
    foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin $layer \
        [expr {round($x0 * $units)}] [expr {round($y0 * $units)}] \
        [expr {round($x1 * $units)}] [expr {round($y1 * $units)}]
    $bpin setPlacementStatus $pin_status
    dict set placed $name 1
}
close $channel

set missing {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $placed [$bterm getName]]} {
        lappend missing [$bterm getName]
    }
}
if {[llength $missing]} {
    error "pins: [llength $missing] ports have no row in $pin_table, such as [lindex $missing 0]"
}
puts "pins: [dict size $placed] pins placed from $pin_table"
