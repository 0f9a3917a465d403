#==============================================================================
# liberty.tcl
# Top timing model of one corner
#==============================================================================

# One corner a session. With several corners loaded the fast model takes
# the slow clock-to-output, which hides hold misses at the chip level.
foreach name {CORNER OUT WORK TOP_DB TOP_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "liberty: $name is not set"
        exit 2
    }
}
if {![info exists ::env(FLOW_TIMING_HOOK)] || ![file exists $::env(FLOW_TIMING_HOOK)]} {
    puts "liberty: FLOW_TIMING_HOOK names no script of timer settings"
    exit 2
}
set corner [string tolower $::env(CORNER)]
set out    $::env(OUT)
set work   $::env(WORK)

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

set kit_corners {ss SS ff FF}
if {![dict exists $kit_corners $corner]} {
    puts "liberty: corner $corner is none of [dict keys $kit_corners]"
    exit 2
}
set kit_corner [dict get $kit_corners $corner]

set source_sdc constraints/rast_top.func.sdc
set lane_view  build/rast_lane/views/rast_lane_$corner.lib
set database   $::env(TOP_DB)
set spef       $::env(TOP_SPEF)
foreach file [list $source_sdc $lane_view $database $spef] {
    if {![file exists $file]} {
        puts "liberty: missing $file"
        exit 2
    }
}

set_thread_count 4
file mkdir $work [file dirname $out]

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
read_liberty $lane_view

read_db $database

#------------------------------------------------------------------------------
# Constraints without input drivers
#------------------------------------------------------------------------------

# The model would count the clock port's driving cell into every arc (about
# 25 ps), so it is written from a copy without the set_driving_cell line.
set channel [open $source_sdc r]
set lines [split [read $channel] \n]
close $channel
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\M}]
if {[llength $kept] != [llength $lines] - 1} {
    puts "liberty: expected one set_driving_cell line in $source_sdc"
    exit 2
}
set model_sdc $work/rast_top.model_$corner.sdc
set channel [open $model_sdc w]
puts -nonewline $channel [join $kept \n]
close $channel

set ::clock_tree_built 1
read_sdc $model_sdc
source $::env(FLOW_TIMING_HOOK)

# The model serves the shift mode too, so the scan arcs stay in.
unset_case_analysis [get_ports scan_en]

read_spef $spef

#------------------------------------------------------------------------------
# Model
#------------------------------------------------------------------------------

write_timing_model -library_name rast_top_$corner -cell_name rast_top $out
puts "liberty: rast_top_$corner written from $database at $kit_corner"
