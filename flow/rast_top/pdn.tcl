#==============================================================================
# pdn.tcl
# Top supply grid, M1 to M9
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl

load_stage 2_scan

#------------------------------------------------------------------------------
# Supply nets
#------------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

#------------------------------------------------------------------------------
# Strip rails and straps
#------------------------------------------------------------------------------

# M5 feeds the strip's rails. M6 runs east to west over the whole core and
# lands on the lanes' M5 supply pins. M7 to M9 carry the supply down from
# the pins on M9, and no signal uses M8 or M9.
define_pdn_grid -name top -voltage_domains CORE -pins $supply_pin_layer

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54  -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.256 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 1.2   -pitch 10.8 -offset 2.7

# The default via arrays between M6 and M7 stand 34 nm apart against a
# spacing rule of 45 nm, and those between M8 and M9 fail the wire check
# of the GDS, so both get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

#------------------------------------------------------------------------------
# SRAMs
#------------------------------------------------------------------------------

# M5 straps cross the SRAM's M4 supply bars and reach the M6 straps above.
# They keep a micron clear of the pin column, so that it stays open to
# vias, and the grid keeps out of the pin space. Mirrored SRAMs have their
# pins on the east side.
define_pdn_grid -name sram -macro -cells $sram_master -orient {R0} -voltage_domains CORE \
    -halo [list $sram_pin_space 0 0 0]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

if {$sram_pairs} {
    define_pdn_grid -name sram_mirrored -macro -cells $sram_master -orient {MY} -voltage_domains CORE \
        -halo [list 0 0 $sram_pin_space 0]
    add_pdn_stripe -grid sram_mirrored -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
    add_pdn_connect -grid sram_mirrored -layers {M4 M5}
    add_pdn_connect -grid sram_mirrored -layers {M5 M6}
}

#------------------------------------------------------------------------------
# Lanes
#------------------------------------------------------------------------------

# The lane's supply pins are its M5 straps, which the top's M6 straps cross.
# The halo keeps the top's own straps out of the narrow channels.
define_pdn_grid -name lane -macro -cells $lane_master -voltage_domains CORE \
    -halo [list $channel_min 0 $channel_min 0]
add_pdn_connect -grid lane -layers {M5 M6}

pdngen

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning -error_file $build/3_pdn.$net.grid.rpt
}

report_top_utilization $build/3_pdn.utilization.rpt
save_stage 3_pdn
