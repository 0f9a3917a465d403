#==============================================================================
# views.tcl
# Lane abstract and timing view of one corner
#==============================================================================

# Each corner (CORNER=ss, tt or ff) runs in a session of its own. With
# several corners loaded the fast view gets the slow corner's clock-to-output
# and hides hold misses at the top.

foreach name {LEVEL CORNER STAGE} {
    if {![info exists ::env($name)]} {
        error "views: $name is not set"
    }
}
set level    $::env(LEVEL)
set corner   $::env(CORNER)
set stage    $::env(STAGE)
set build    build/$level
set views    $build/views
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

set corner_names {ss SS tt TT ff FF}
if {![dict exists $corner_names $corner]} {
    error "views: corner $corner is none of [dict keys $corner_names]"
}
set kit_corner [dict get $corner_names $corner]

set_thread_count 8
file mkdir $views

#------------------------------------------------------------------------------
# Libraries of this corner
#------------------------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${kit_corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}

read_db $build/$stage.odb
set block [ord::get_db_block]

#------------------------------------------------------------------------------
# Constraints without input drivers
#------------------------------------------------------------------------------

# The model would count the driving cell of the clock port into every arc,
# and the top would read hold from the lane about 25 ps too optimistic. The
# committed constraints keep their drivers, so a copy without them is made.
set source_sdc constraints/$level.func.sdc
set views_sdc  $views/$level.views.sdc
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 1} {
    error "views: expected one set_driving_cell line in $source_sdc"
}
set channel [open $views_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

# A clock port that drives buffers has its tree.
set clock_loads [lmap iterm [[[$block findBTerm clk] getNet] getITerms] {
    [[$iterm getInst] getMaster] getName
}]
set ::clock_tree_built [expr {[llength $clock_loads] > 0 &&
    [llength [lsearch -all -regexp $clock_loads {^(BUF|CKINV|INV)}]] == [llength $clock_loads]}]

read_sdc $views_sdc

# The views serve the functional and the shift mode at the top, so the
# scan arcs stay in; the top's own case analysis selects between them.
unset_case_analysis [get_ports scan_en]

source $platform/setRC.tcl

#------------------------------------------------------------------------------
# Parasitics
#------------------------------------------------------------------------------

set routed 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# The timer sees extracted wires only once they are read back as SPEF.
if {$routed} {
    set spef $views/${level}_${corner}.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
} else {
    estimate_parasitics -placement
}
puts "views: $stage at $kit_corner, clock tree built $::clock_tree_built, routed $routed"

#------------------------------------------------------------------------------
# Timing model
#------------------------------------------------------------------------------

write_timing_model -library_name ${level}_${corner} -cell_name $level $views/${level}_${corner}.lib

#------------------------------------------------------------------------------
# Abstract and power estimate
#------------------------------------------------------------------------------

# Before routing only the rails and straps mark the lane's layers as in
# use, and the abstract would leave the others open to the top's router.
# Every layer up to the lane's highest signal layer is therefore blocked
# over its whole outline.
if {$corner eq "ss"} {
    source flow/$level/settings.tcl
    set tech [ord::get_db_tech]
    set highest [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
    set die [$block getDieArea]
    foreach layer [$tech getLayers] {
        set routing_level [$layer getRoutingLevel]
        if {$routing_level < 1 || $routing_level > $highest} continue
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    write_abstract_lef -bloat_occupied_layers $views/$level.lef
}

# Sign-off limits the registers' clock-pin slew at TT. The top's drop
# analysis counts each lane as a load of this power. Until the bench's
# activity is at hand every net toggles at 0.1 per cycle.
if {$corner eq "tt"} {
    set clock_slew 0.0
    foreach pin [all_registers -clock_pins] {
        set clock_slew [expr {max($clock_slew, [get_property $pin slew_max])}]
    }
    puts [format "views: %s register clock-pin slew at TT at most %.1f ps" $level $clock_slew]

    set_power_activity -global -activity 0.1
    report_power > $views/${level}_power.rpt
    set total_mw [expr {[lindex [sta::design_power [sta::cmd_scene]] 3] * 1e3}]
    set channel [open $views/${level}_power.txt w]
    puts $channel [format "%-12s %10.4f" power_mw $total_mw]
    close $channel
    puts [format "views: %s power at TT %.3f mW" $level $total_mw]
}
