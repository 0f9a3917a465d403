#==============================================================================
# pdn.tcl
# Lane supply grid, M1 to M5
#==============================================================================

source flow/common.tcl

load_stage 2_scan

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Rails and straps
#------------------------------------------------------------------------------

# The M5 straps are the lane's supply pins. The top's M6 straps cross them,
# so nothing of the grid lies above M5.
define_pdn_grid -name lane -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}

pdngen

report_utilization $build/3_pdn.utilization.rpt
save_stage 3_pdn
