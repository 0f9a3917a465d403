#==============================================================================
# liberty_power.tcl
# Power of each lane on the workload, typical corner
#==============================================================================

proc fail {text} {
    puts "liberty_power: $text"
    exit 2
}

foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SAIF WORK REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
foreach name {TOP_NETLIST TOP_SPEF LANE_NETLIST LANE_SPEF SAIF} {
    if {![file exists $::env($name)]} {
        fail "missing $::env($name)"
    }
}
set work $::env(WORK)
file mkdir $work

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

set_thread_count 4

#------------------------------------------------------------------------------
# Typical corner
#------------------------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib

#------------------------------------------------------------------------------
# Design, parasitics and activity
#------------------------------------------------------------------------------

# The session repeats the own power check's analysis, and the header script
# compares the design totals before it takes the lanes' figures.
read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rast_top

set lanes [lsort [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rast_lane*" *] {
    get_full_name $cell
}]]
if {[llength $lanes] != 8} {
    fail "[llength $lanes] lane instances, not 8"
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
source scripts/lane_parasitics.tcl
check_lane_parasitics liberty_power $lanes
read_spef $::env(TOP_SPEF)

set ::clock_tree_built 1
read_sdc constraints/rast_top.func.sdc

# The SAIF reader drops one level of escapes before it splits names at '/',
# so the layout's flat names keep their '/' only when escaped twice.
set channel [open $::env(SAIF) r]
set text [read $channel]
close $channel
set saif $work/workload.read.saif
set channel [open $saif w]
puts -nonewline $channel [string map [list "\\/" "\\\\/"] $text]
close $channel
unset text

read_saif -scope rast_tb/dut $saif
file delete $saif

# The activity file may predate the top's last hold and slew buffers, which
# keep the default activity, but every lane pin must have its own.
with_output_to_variable annotation { report_activity_annotation -report_unannotated }
if {![regexp {unannotated\s+(\d+)} $annotation -> unannotated] || ![regexp {saif\s+(\d+)} $annotation -> annotated]} {
    fail "no activity annotation report"
}
set lane_unannotated [llength [lsearch -all -regexp [split $annotation \n] {^\s*u_lane\d+/}]]
puts [format "activity: %d pins annotated, %d not, %d of them in lanes" $annotated $unannotated $lane_unannotated]
if {$lane_unannotated > 0} {
    fail "$lane_unannotated lane pins have no activity from the simulation"
}

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------

# A lane is the sum of its cells. Each net counts at its driver, so the
# lane's output nets count with the lane (about 0.2% of its power).
set scene [sta::cmd_scene]
set entries {}
foreach lane $lanes {
    set sums {0.0 0.0 0.0}
    foreach cell [get_cells $lane/*] {
        set sums [lmap sum $sums part [lrange [sta::instance_power $cell $scene] 0 2] {
            expr {$sum + $part}
        }]
    }
    lassign $sums internal switching leakage
    lappend entries [format {    {"lane": "%s", "internal_w": %.6e, "switching_w": %.6e, "leakage_w": %.6e}} \
        $lane $internal $switching $leakage]
}
set design [sta::design_power $scene]

set channel [open $::env(REPORT) w]
puts $channel "\{"
puts $channel [format {  "design_total_w": %.6e,} [lindex $design 3]]
puts $channel [format {  "unannotated_pins": %d,} $unannotated]
puts $channel {  "lanes": [}
puts $channel [join $entries ",\n"]
puts $channel "  \]"
puts $channel "\}"
close $channel
puts "liberty_power: [llength $lanes] lanes written to $::env(REPORT)"
