#==============================================================================
# flat_timing.tcl
# Timing across the lane boundary, one corner and mode
#==============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

if {![info exists ::env(TOP_NETLIST)] || $::env(TOP_NETLIST) eq ""} {
    puts "flat_timing: TOP_NETLIST is not set"
    exit 2
}
set top_netlist $::env(TOP_NETLIST)

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

#------------------------------------------------------------------------------
# Netlist of a placed top
#------------------------------------------------------------------------------

# Before the top has a final netlist, its latest DEF is written out as one,
# in a session of its own, with the lanes as abstracts.
if {[info exists ::env(TOP_DEF)]} {
    read_lef $::env(LANE_LEF)
    read_def $::env(TOP_DEF)
    write_verilog -remove_cells {TAPCELL_ASAP7_75t_L} $top_netlist
    exit 0
}

foreach name {CORNER MODE LANE_NETLIST LANE_SPEF REPORTS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "flat_timing: $name is not set"
        exit 2
    }
}
set corner [string toupper $::env(CORNER)]
set mode   $::env(MODE)
set reports $::env(REPORTS)
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set top_tree [expr {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) eq "1"}]
if {$corner ni {SS FF}} {
    puts "flat_timing: corner $corner is neither SS nor FF"
    exit 2
}
foreach file [list $top_netlist $::env(LANE_NETLIST) $::env(LANE_SPEF) constraints/rast_top.$mode.sdc] {
    if {![file exists $file]} {
        puts "flat_timing: missing $file"
        exit 2
    }
}

#------------------------------------------------------------------------------
# Libraries of the corner
#------------------------------------------------------------------------------

foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib

#------------------------------------------------------------------------------
# Design and parasitics
#------------------------------------------------------------------------------

# The lane netlist is read once and linked into every lane instance. The
# hierarchy is kept, so that each lane's parasitics go on by its path.
read_verilog $::env(LANE_NETLIST)
read_verilog $top_netlist
link_design -hier rast_top

# Linking names each lane's copy of the module after its instance.
set lanes [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rast_lane*" *] {
    get_full_name $cell
}]
if {[llength $lanes] != 8} {
    puts "flat_timing: [llength $lanes] lane instances, not 8"
    exit 2
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}

source scripts/lane_parasitics.tcl
check_lane_parasitics flat_timing $lanes

# Without the top's parasitics its wires count as pin loads alone. Clocks
# stay ideal, the lanes' too, until the top has a tree.
if {$top_spef ne ""} {
    if {![file exists $top_spef]} {
        puts "flat_timing: missing $top_spef"
        exit 2
    }
    read_spef $top_spef
}
set ::clock_tree_built [expr {$top_spef ne "" || $top_tree}]

# Port budgets count from the mean clock arrival at the top's own registers,
# as in the top's sign-off, where each lane is a macro. The lanes' clock pins
# are cut while the constraints are read, or that mean would take in the
# lanes' registers too.
set lane_clocks [lmap lane $lanes { get_pins $lane/clk }]
set_disable_timing $lane_clocks
read_sdc constraints/rast_top.$mode.sdc
unset_disable_timing $lane_clocks

# The tool set-up may name a script of timer settings.
if {[info exists ::env(FLOW_TIMING_HOOK)]} {
    source $::env(FLOW_TIMING_HOOK)
}

#------------------------------------------------------------------------------
# Reports
#------------------------------------------------------------------------------

file mkdir $reports
set prefix $reports/[string tolower $corner]_$mode

report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 > $prefix.hold.rpt

# A lane's clock pin is left out, or every path inside the lane would
# count as one that crosses.
set lane_inputs  {}
set lane_outputs {}
foreach lane $lanes {
    foreach pin [get_pins $lane/*] {
        if {[string match */clk [get_full_name $pin]]} continue
        if {[get_property $pin direction] eq "input"} {
            lappend lane_inputs $pin
        } else {
            lappend lane_outputs $pin
        }
    }
}

set rows {}
set crossings {}
foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    lappend rows [list $check all $worst $total]

    foreach {direction pins} [list into $lane_inputs out_of $lane_outputs] {
        set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack]
        if {[llength $paths]} {
            set path [lindex $paths 0]
            set slack [get_property $path slack]
            lappend crossings [format "%-6s %-13s %s to %s" $check ${direction}_lanes \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        } else {
            set slack none
        }
        lappend rows [list $check ${direction}_lanes $slack ""]
        report_checks -path_delay $side -through $pins -group_path_count 5 -format full_clock_expanded \
            -digits 1 > $prefix.$check.${direction}_lanes.rpt
    }
}

#------------------------------------------------------------------------------
# Verdict
#------------------------------------------------------------------------------

puts [format "%-6s %-6s %-6s %-14s %12s %12s %8s  %s" corner mode check paths worst_ps tns_ps limit result]
set misses 0
foreach row $rows {
    lassign $row check paths worst total
    set result pass
    if {$worst eq "none"} {
        set shown none
        set result FAIL
        incr misses
    } else {
        set shown [format %.1f $worst]
        if {$worst < 0.0} {
            set result FAIL
            incr misses
        }
    }
    set total [expr {$total eq "" ? "" : [format %.1f $total]}]
    puts [format "%-6s %-6s %-6s %-14s %12s %12s %8s  %s" $corner $mode $check $paths $shown $total 0.0 $result]
}
puts "worst paths across the lane boundary:"
foreach line $crossings {
    puts "  $line"
}
if {$top_spef eq ""} {
    puts "flat_timing: note: the top has no parasitics, its wires count as pin loads"
}
if {!$::clock_tree_built} {
    puts "flat_timing: note: clocks ideal"
}
if {$misses} {
    puts "flat_timing: FAIL, $misses checks negative or without paths, reports in $reports"
    exit 1
}
puts "flat_timing: PASS"
