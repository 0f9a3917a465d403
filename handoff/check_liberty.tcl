#==============================================================================
# check_liberty.tcl
# Pin slacks of one timing session
#==============================================================================

proc fail {text} {
    puts "check_liberty: cannot run: $text"
    exit 2
}

foreach name {SIDE CORNER TABLE TOP_DB TOP_SPEF TOP_NETLIST} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
if {![info exists ::env(FLOW_TIMING_HOOK)] || ![file exists $::env(FLOW_TIMING_HOOK)]} {
    fail "FLOW_TIMING_HOOK names no script of timer settings"
}
set side   $::env(SIDE)
set corner [string tolower $::env(CORNER)]
set table  $::env(TABLE)

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

# The model and database sessions list the top's ports, the views and flat
# sessions every lane pin. The read and power sessions take one hand-off
# file alone.
set needed {
    model    {MODEL WRAPPER SDC}
    database {LANE_VIEW SDC}
    views    {LANE_VIEW}
    flat     {}
    read     {MODEL}
    power    {MODEL WRAPPER}
}
if {![dict exists $needed $side]} {
    fail "side $side is none of [dict keys $needed]"
}
set kit_corners {ss SS tt TT ff FF}
if {![dict exists $kit_corners $corner]} {
    fail "corner $corner is none of [dict keys $kit_corners]"
}
set kit_corner [dict get $kit_corners $corner]

set files {}
foreach name [dict get $needed $side] {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
    dict set files $name $::env($name)
}
set database      $::env(TOP_DB)
set top_spef      $::env(TOP_SPEF)
set top_netlist   $::env(TOP_NETLIST)
set lane_netlist  build/rast_lane/final/rast_lane.v
set lane_spef     build/rast_lane/final/rast_lane.spef
set committed_sdc constraints/rast_top.func.sdc
foreach file [concat [dict values $files] $database $top_spef $top_netlist $lane_netlist $lane_spef $committed_sdc] {
    if {![file exists $file]} {
        fail "missing $file"
    }
}

set_thread_count 4

# Both sides of the model's comparison read the standalone constraints
# without the input driver, which the model leaves out. In the wrapper the
# driver sees the model's pin capacitance as one lumped load, and on the
# clock ports its delay came out 3.6 ps longer than into the routed net.
if {[dict exists $files SDC]} {
    set channel [open [dict get $files SDC] r]
    set lines [split [read $channel] \n]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
    set undriven_sdc [file rootname $table].sdc
    set channel [open $undriven_sdc w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "check_liberty: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"
    dict set files SDC $undriven_sdc
}

#------------------------------------------------------------------------------
# Hand-off files alone
#------------------------------------------------------------------------------

# Every message of the reader counts against the file.
if {$side eq "read"} {
    read_liberty [dict get $files MODEL]
    set channel [open $table w]
    puts $channel "read [get_name [lindex [get_libs *] end]]"
    close $channel
    exit 0
}

# Without activity the power comes from the view's leakage and clock pin.
if {$side eq "power"} {
    read_liberty [dict get $files MODEL]
    read_verilog [dict get $files WRAPPER]
    link_design rast_lane_wrapper
    create_clock -name clk -period 888.9 [get_ports clk]
    set total [lindex [sta::design_power [sta::cmd_scene]] 3]
    set channel [open $table w]
    puts $channel [format "power_w %.6e" $total]
    close $channel
    puts [format "check_liberty: power of one lane at TT %.4f mW" [expr {$total * 1e3}]]
    exit 0
}

#------------------------------------------------------------------------------
# Libraries of the corner
#------------------------------------------------------------------------------

# The SRAM view is in ns and pF, so it is read after the cells.
foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib
set ::clock_tree_built 1

#------------------------------------------------------------------------------
# Design, parasitics and constraints
#------------------------------------------------------------------------------

switch $side {
    model {
        read_liberty [dict get $files MODEL]
        read_verilog [dict get $files WRAPPER]
        link_design rast_top_wrapper
        read_sdc [dict get $files SDC]
        source $::env(FLOW_TIMING_HOOK)
        set_propagated_clock [all_clocks]
        set pins [get_ports *]
    }
    database {
        read_liberty [dict get $files LANE_VIEW]
        read_db $database
        read_spef $top_spef
        read_sdc [dict get $files SDC]
        source $::env(FLOW_TIMING_HOOK)
        set_propagated_clock [all_clocks]
        set pins [get_ports *]
    }
    views {
        read_liberty [dict get $files LANE_VIEW]
        read_db $database
        read_spef $top_spef
        read_sdc $committed_sdc
        source $::env(FLOW_TIMING_HOOK)
        set pins [get_pins -of_objects [get_cells -filter "ref_name == rast_lane" *]]
    }
    flat {
        read_verilog $lane_netlist
        read_verilog $top_netlist
        link_design -hier rast_top

        # Linking names each lane's copy of the module after its instance.
        set lanes [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rast_lane*" *] {
            get_full_name $cell
        }]
        if {[llength $lanes] != 8} {
            fail "[llength $lanes] lane instances, not 8"
        }
        foreach lane $lanes {
            read_spef -path $lane $lane_spef
        }
        source scripts/lane_parasitics.tcl
        check_lane_parasitics check_liberty $lanes
        read_spef $top_spef

        # Budgets count from the top's own registers, as with the views, so
        # the lanes' clock pins are cut while the constraints are read.
        set lane_clocks [lmap lane $lanes { get_pins $lane/clk }]
        set_disable_timing $lane_clocks
        read_sdc $committed_sdc
        unset_disable_timing $lane_clocks
        source $::env(FLOW_TIMING_HOOK)
        set pins [get_pins -of_objects [get_cells $lanes]]
    }
}

#------------------------------------------------------------------------------
# Slacks
#------------------------------------------------------------------------------

# Clock pins are left out, or every path inside a lane would count at them.
set skipped {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend skipped [get_full_name $source]
    }
}
if {$side eq "database"} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            lappend skipped [$bterm getName]
        }
    }
}

proc shown {slack} {
    if {$slack eq "INF" || $slack eq "-INF" || abs($slack) > 1e9} {
        return none
    }
    format %.3f $slack
}

# A lane pin in the flat session is hierarchical, and its slack is that of
# the worst path through it.
set rows {}
foreach pin $pins {
    set name [get_full_name $pin]
    if {$name in $skipped || [string match */clk $name]} continue
    lappend rows [format "%-32s %12s %12s" $name [shown [get_property $pin slack_max]] [shown [get_property $pin slack_min]]]
}
if {![llength $rows]} {
    fail "no pins to report"
}

set channel [open $table w]
puts $channel [format "%-32s %12s %12s" pin setup_ps hold_ps]
puts $channel [join [lsort $rows] \n]
close $channel
puts "check_liberty: $side $corner, [llength $rows] pins in $table"
