#==============================================================================
# eco_paths.tcl
# Worst paths through the cells that an ECO added
#==============================================================================

# Every path through a new cell must keep the setup slack that the design
# had before the change. The cells are those that the ECO's change list
# names as added.
source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

set eco     $::env(ECO_BUILD)
set setup_floor_ps $::env(SETUP_FLOOR_PS)
set reports $eco/paths

read_db $eco/11_eco.odb
load_fast_corner
read_top_constraints
read_corner_parasitics $eco/final/rast_top.spef

#------------------------------------------------------------------------------
# New cells
#------------------------------------------------------------------------------

set names {}
set channel [open $eco/11_eco.changes.txt]
foreach line [split [read $channel] \n] {
    if {[lindex $line 0] eq "added"} {
        lappend names [lindex $line 1]
    }
}
close $channel
if {![llength $names]} {
    error "eco paths: the change list names no added cell"
}
set cells [get_cells $names]
if {[llength $cells] != [llength $names]} {
    error "eco paths: [llength $names] cells listed, [llength $cells] found"
}
set pins [get_pins -of_objects $cells]

#------------------------------------------------------------------------------
# Worst setup at SS and hold at FF through them
#------------------------------------------------------------------------------

file mkdir $reports
report_checks -path_delay max -scenes ss -through $pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/setup.rpt
report_checks -path_delay min -scenes ff -through $pins -group_path_count 10 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $reports/hold.rpt

proc worst_slack {report} {
    set channel [open $report]
    set text [read $channel]
    close $channel
    set slacks [regexp -all -inline {([-0-9.]+)\s+slack \((?:MET|VIOLATED)\)} $text]
    if {![llength $slacks]} {
        error "eco paths: no path in $report"
    }
    set worst ""
    foreach {match slack} $slacks {
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set setup [worst_slack $reports/setup.rpt]
set hold  [worst_slack $reports/hold.rpt]
puts "eco paths: [llength $names] new cells, worst setup at SS $setup ps, worst hold at FF $hold ps"
if {$setup < $setup_floor_ps} {
    error "eco paths: setup through a new cell is $setup ps, below $setup_floor_ps ps"
}
if {$hold < 0} {
    error "eco paths: hold through a new cell fails by $hold ps"
}
