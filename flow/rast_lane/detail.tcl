#==============================================================================
# detail.tcl
# Lane port buffers, design repair and legal placement
#==============================================================================

source flow/common.tcl

load_stage 5_stitch
source flow/spares.tcl

buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement
global_connect
check_placement -verbose

#------------------------------------------------------------------------------
# Reports at the slow corner
#------------------------------------------------------------------------------

estimate_parasitics -placement
set reports $build/6_place

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1                 > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1        > $reports.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports.drv.rpt
report_cell_usage -verbose                                         > $reports.cells.rpt

report_worst_slack -max -digits 1 >  $reports.slack.rpt
report_wns -digits 1              >> $reports.slack.rpt
report_tns -digits 1              >> $reports.slack.rpt
set channel [open $reports.slack.rpt]
puts [string trim [read $channel]]
close $channel
report_utilization $reports.utilization.rpt

save_stage 6_place
