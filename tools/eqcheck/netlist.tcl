#==============================================================================
# netlist.tcl
# Netlist of a placed or routed stage for the equivalence check
#==============================================================================

set level  $::env(LEVEL)
set folder $::env(NETLIST_DIR)

read_db $::env(DATABASE)
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Physical cells
#------------------------------------------------------------------------------

proc has_output {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] ne "INPUT"} {
            return 1
        }
    }
    return 0
}

# Fill, decaps, taps, end caps and antenna diodes have no function. A cell of
# these classes that drives a pin stops the netlist rather than be dropped.
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
    set kind [$master getType]
    if {[$master isFiller] || $kind in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL}
            || [string match ENDCAP* $kind]} {
        if {[has_output $master]} {
            error "netlist: [$master getName] ($kind) drives a pin"
        }
        lappend physical [$master getName]
    }
}
set physical [lsort $physical]
puts "netlist: left out [join $physical {, }]"

# Count of what stays, by class
array set count {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $physical} {
        continue
    }
    set kind [$master getType]
    if {[$master isBlock]} {
        set kind "BLOCK [$master getName]"
    } elseif {[$master isSequential]} {
        set kind SEQUENTIAL
    }
    incr count($kind)
}
foreach kind [lsort [array names count]] {
    puts [format "netlist: kept %-36s %7d" $kind $count($kind)]
}

#------------------------------------------------------------------------------
# Swapped gate
#------------------------------------------------------------------------------

# With EQUIV_SWAP set to FROM TO, the first cell of master FROM by name that
# drives the D pin of a register becomes a TO. Only the probe sets it.
set swap [expr {[info exists ::env(EQUIV_SWAP)] ? $::env(EQUIV_SWAP) : ""}]
if {[llength $swap]} {
    lassign $swap from to
    set target [[ord::get_db] findMaster $to]
    if {$target eq "NULL"} {
        error "netlist: no master $to"
    }

    set chosen ""
    foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                      [$block getInsts]] {
        if {[[$inst getMaster] getName] ne $from} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {![$iterm isOutputSignal] || $net eq "NULL"} {
                continue
            }
            foreach sink [$net getITerms] {
                if {[[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
                    set chosen $inst
                    break
                }
            }
        }
        if {$chosen ne ""} {
            break
        }
    }
    if {$chosen eq ""} {
        error "netlist: no $from drives a register"
    }

    if {![$chosen swapMaster $target]} {
        error "netlist: $from and $to do not swap"
    }
    puts "netlist: swapped [$chosen getName] from $from to $to"
}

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
