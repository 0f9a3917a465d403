#==============================================================================
# detail.tcl
# Top design repair, legal placement and reports
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl

load_stage 5_stitch
source flow/spares.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
check_placement -verbose

#------------------------------------------------------------------------------
# Reports at the slow corner
#------------------------------------------------------------------------------

# Hold is reported for information only. The SRAM hold buffers and the rest
# of the hold repair follow the clock tree.
estimate_parasitics -placement
set reports $build/6_place
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1                 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 20 -digits 1       > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_cell_usage -verbose                                         > $reports.cells.rpt

report_worst_slack -max -digits 1 >  $reports.slack.rpt
report_worst_slack -min -digits 1 >> $reports.slack.rpt
report_wns -digits 1              >> $reports.slack.rpt
report_tns -digits 1              >> $reports.slack.rpt
set channel [open $reports.slack.rpt]
puts [string trim [read $channel]]
close $channel
report_top_utilization $reports.utilization.rpt

#------------------------------------------------------------------------------
# Congestion
#------------------------------------------------------------------------------

global_route -allow_congestion -verbose -congestion_report_file $reports.congestion.rpt

#------------------------------------------------------------------------------
# Static drop
#------------------------------------------------------------------------------

# The lanes hold far more cells than the top, so their power is the main
# load on its grid. Each lane draws the power that its timing views
# estimated, and each SRAM the specification's figure, at its supply pins.
set lane_power_file build/rast_lane/views/rast_lane_power.txt
if {![file exists $lane_power_file]} {
    error "drop: no lane power in $lane_power_file"
}
set channel [open $lane_power_file r]
set lane_power_mw [lindex [read $channel] 1]
close $channel

set_pdnsim_net_voltage -net VDD -voltage $supply_voltage
set_pdnsim_net_voltage -net VSS -voltage 0.0
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -global -activity 0.1
foreach inst [[ord::get_db_block] getInsts] {
    switch -- [[$inst getMaster] getName] \
        $lane_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$lane_power_mw * 1e-3}] } \
        $sram_master { set_pdnsim_inst_power -inst [$inst getName] -power [expr {$sram_power_mw * 1e-3}] }
}
foreach net {VDD VSS} {
    analyze_power_grid -net $net -source_type FULL \
        -voltage_file $reports.$net.voltage.csv -error_file $reports.$net.drop.rpt
}

save_stage 6_place
