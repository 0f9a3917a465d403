#==============================================================================
# measure_common.tcl
# Typical views, cell kinds and clock tracing
#==============================================================================

proc require_env {script names} {
    foreach name $names {
        if {![info exists ::env($name)] || $::env($name) eq ""} {
            puts "$script: $name is not set"
            exit 2
        }
    }
}

proc require_files {script files} {
    foreach file $files {
        if {![file exists $file]} {
            puts "$script: missing $file"
            exit 2
        }
    }
}

#------------------------------------------------------------------------------
# Typical corner
#------------------------------------------------------------------------------

proc read_typical_views {} {
    set libdir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {LVT SLVT} {
        read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
        read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
        read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
    }
    read_liberty $libdir/fakeregfile_128x64.lib
}

#------------------------------------------------------------------------------
# Cell kinds
#------------------------------------------------------------------------------

# A leaf without a Liberty view is a hardened level (a lane in the top's own
# database) or a physical cell.
proc cell_kind {inst} {
    global kind_of_cell
    set cell [$inst liberty_cell]
    if {$cell eq "NULL"} {
        return block
    }
    set name [$cell name]
    if {![info exists kind_of_cell($name)]} {
        set kind logic
        if {[get_property $cell is_memory]} {
            set kind memory
        } elseif {[get_property $cell is_clock_gate]} {
            set kind gate
        } elseif {[get_property $cell is_sequential]} {
            set kind register
        } elseif {[get_property $cell is_buffer]} {
            set kind buffer
        } elseif {[get_property $cell is_inverter]} {
            set kind inverter
        }
        set kind_of_cell($name) $kind
    }
    return $kind_of_cell($name)
}

proc is_hold_buffer {name} {
    regexp {(^|/)hold[0-9]+$} $name
}

proc port_name {pin} {
    set port [$pin liberty_port]
    expr {$port eq "NULL" ? [get_property $pin lib_pin_name] : [$port name]}
}

proc is_clock_pin {pin} {
    set port [$pin liberty_port]
    expr {$port ne "NULL" && [get_property $port is_clock]}
}

#------------------------------------------------------------------------------
# Connectivity across the hierarchy
#------------------------------------------------------------------------------

# Leaf input pins and top-level output ports on the net of a driver
proc net_loads {driver} {
    set loads {}
    set pins [$driver connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $driver && [$pin is_load] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            lappend loads $pin
        }
    }
    $pins finish
    return $loads
}

# Leaf output pin or top-level input port that drives the net of a load
proc net_driver {load} {
    set driver ""
    set pins [$load connected_pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {$pin ne $load && [$pin is_driver] && ([$pin is_leaf] || [$pin is_top_level_port])} {
            set driver $pin
            break
        }
    }
    $pins finish
    return $driver
}

proc cell_outputs {inst} {
    set outputs {}
    set pins [$inst pin_iterator]
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_driver]} {
            lappend outputs $pin
        }
    }
    $pins finish
    return $outputs
}

proc cell_input {inst} {
    set pins [$inst pin_iterator]
    set found ""
    while {[$pins has_next]} {
        set pin [$pins next]
        if {[$pin is_load]} {
            set found $pin
            break
        }
    }
    $pins finish
    return $found
}

#------------------------------------------------------------------------------
# Clock network
#------------------------------------------------------------------------------

# Walks the clock net of a port through buffers, inverters and clock gates.
# Fills, by instance name, clock_cells(NAME) with {kind gated depth}, where
# depth counts buffers and inverters from the port and gated tells that a
# gate lies between. Each pin that the walk stops at goes to clock_sinks as
# {driver kind depth gated pin}: register and gate clock pins, memories,
# blocks, and anything else as "other".
proc trace_clock {port} {
    global clock_cells clock_sinks
    set queue [list [list [sta::find_pin $port] 0 0 $port]]
    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item driver gated depth driver_name
        foreach pin [net_loads $driver] {
            if {[$pin is_top_level_port]} {
                lappend clock_sinks [list $driver_name other $depth $gated [get_full_name $pin]]
                continue
            }
            set inst [$pin instance]
            set name [get_full_name $inst]
            set kind [cell_kind $inst]
            switch -- $kind {
                buffer - inverter {
                    set clock_cells($name) [list $kind $gated [expr {$depth + 1}]]
                    foreach output [cell_outputs $inst] {
                        lappend queue [list $output $gated [expr {$depth + 1}] $name]
                    }
                }
                gate {
                    if {![is_clock_pin $pin]} {
                        lappend clock_sinks [list $driver_name other $depth $gated [get_full_name $pin]]
                        continue
                    }
                    set clock_cells($name) [list gate $gated $depth]
                    lappend clock_sinks [list $driver_name gate $depth $gated [get_full_name $pin]]
                    foreach output [cell_outputs $inst] {
                        lappend queue [list $output 1 $depth $name]
                    }
                }
                register {
                    set kind [expr {[is_clock_pin $pin] ? "register" : "other"}]
                    lappend clock_sinks [list $driver_name $kind $depth $gated [get_full_name $pin]]
                }
                memory - block {
                    lappend clock_sinks [list $driver_name $kind $depth $gated [get_full_name $pin]]
                }
                default {
                    lappend clock_sinks [list $driver_name other $depth $gated [get_full_name $pin]]
                }
            }
        }
    }
}
