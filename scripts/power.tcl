#==============================================================================
# power.tcl
# Standard-cell power of one activity file, typical corner
#==============================================================================

foreach name {TOP_NETLIST LANE_NETLIST LANE_SPEF SAIF SAIF_SCOPE REPORT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "power: $name is not set"
        exit 2
    }
}
set top_spef [expr {[info exists ::env(TOP_SPEF)] ? $::env(TOP_SPEF) : ""}]
set top_tree [expr {[info exists ::env(TOP_CLOCK_TREE)] && $::env(TOP_CLOCK_TREE) eq "1"}]
foreach file [list $::env(TOP_NETLIST) $::env(LANE_NETLIST) $::env(LANE_SPEF) $::env(SAIF) {*}$top_spef] {
    if {![file exists $file]} {
        puts "power: missing $file"
        exit 2
    }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

#------------------------------------------------------------------------------
# Typical corner
#------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef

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

read_verilog $::env(LANE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rast_top

# Linking names each lane's copy of the module after its instance.
set lanes [lmap cell [get_cells -filter "is_hierarchical == 1 && ref_name =~ rast_lane*" *] {
    get_full_name $cell
}]
if {[llength $lanes] != 8} {
    puts "power: [llength $lanes] lane instances, not 8"
    exit 2
}
foreach lane $lanes {
    read_spef -path $lane $::env(LANE_SPEF)
}
source scripts/lane_parasitics.tcl
check_lane_parasitics power $lanes

if {$top_spef ne ""} {
    read_spef $top_spef
}
set ::clock_tree_built [expr {$top_spef ne "" || $top_tree}]
read_sdc constraints/rast_top.func.sdc

read_saif -scope $::env(SAIF_SCOPE) $::env(SAIF)
report_activity_annotation

#------------------------------------------------------------------------------
# Report
#------------------------------------------------------------------------------

report_power -digits 4
report_power -digits 6 -format json > $::env(REPORT)

#------------------------------------------------------------------------------
# Split by level
#------------------------------------------------------------------------------

# Standard cells of the top and of the eight lanes, by instance path. Cells
# without a Liberty view (fill, taps) and the SRAMs count in neither.
set scene [sta::cmd_scene]
set level_w [dict create top 0.0 lanes 0.0]
set lane_pattern [join [lmap lane $lanes { string cat $lane / }] |]
foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL" || [get_property $inst ref_name] eq "fakeregfile_128x64"} continue
    set level [expr {[regexp "^($lane_pattern)" [get_full_name $inst]] ? "lanes" : "top"}]
    dict set level_w $level [expr {[dict get $level_w $level] + [lindex [sta::instance_power $inst $scene] 3]}]
}
set channel [open $::env(REPORT).levels w]
dict for {level watts} $level_w {
    puts $channel [format "%-6s %.9e" $level $watts]
}
close $channel
puts [format "power by level: top %.4f mW, lanes %.4f mW" \
    [expr {[dict get $level_w top] * 1e3}] [expr {[dict get $level_w lanes] * 1e3}]]
