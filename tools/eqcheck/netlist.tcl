#==============================================================================
# netlist.tcl
# Netlist of a placed stage for the equivalence check
#==============================================================================

set level  $::env(LEVEL)
set stage  $::env(STAGE)
set folder $::env(NETLIST_DIR)

read_db build/$level/$stage.odb
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Physical cells
#------------------------------------------------------------------------------

# Taps, end caps and fill have no function and no Liberty view
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind   [$master getType]
    if {[$master isFiller] || $kind eq "CORE_WELLTAP" || [string match ENDCAP* $kind]} {
        lappend physical [$master getName]
    }
}
set physical [lsort -unique $physical]
puts "netlist: left out [join $physical {, }]"

write_verilog -remove_cells $physical $folder/$level.full.v

#------------------------------------------------------------------------------
# Copy without scan outputs
#------------------------------------------------------------------------------

# The RTL ties the scan outputs off and the layout drives them, so they are
# taken off a copy, which is the one compared.
set ports {}
foreach bterm [$block getBTerms] {
    foreach pattern $::env(SCAN_OUTPUTS) {
        if {[string match $pattern [$bterm getName]]} {
            lappend ports $bterm
            break
        }
    }
}
if {![llength $ports]} {
    error "netlist: no port matches $::env(SCAN_OUTPUTS)"
}

# The reference drops the same ports, by their bus names
set names {}
foreach bterm $ports {
    lappend names [regsub {\[[0-9]+\]$} [$bterm getName] {}]
    odb::dbBTerm_destroy $bterm
}
set names [lsort -unique $names]
puts "netlist: scan outputs [join $names {, }] removed"
set list [open $::env(PORT_LIST) w]
puts $list [join $names \n]
close $list

write_verilog -remove_cells $physical $folder/$level.v
