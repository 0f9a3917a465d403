#==============================================================================
# settings.tcl
# Top settings from floorplan to final layout
#==============================================================================

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Share of the core outside the lanes that the top's cells, taps and SRAMs
# fill after the scan swap, and the specification's limit of the outline
set utilization_pct            52.0
set die_area_max               75000.0
set core_margin                1.08
set site                       asap7sc7p5t
set tap_cell                   TAPCELL_ASAP7_75t_L
set tap_distance               25.0

set lane_master                rast_lane
set sram_master                fakeregfile_128x64
set lane_columns               4
set channel_min                1.296
set channel_max                10.0

# Channels between lane columns are as narrow as the lanes' keep-outs
# allow. Their core counts towards the utilization, and the strip, which
# carries the east-west buses, is the better place for it: with 5 um
# channels and rows in them the strip came to 43 um and its global route
# went 10,000 gcell edges into the routing reserve.
set macro_halo_y               0.54
set lane_halo_x                0.54

# Rows in the channels would reach this far from the strip. None are made.
set channel_row_reach          0.0

# Each SRAM stands upright with a pin space of its own west of it, where no
# rows are made. Mirrored pairs that share one pin space (sram_pairs 1,
# backs this far apart) shorten the row but put 420 pins into one space.
set sram_pairs                 0
set sram_pin_space             4.0
set sram_back_space            0.864

# Lanes snap to sites (0.054 um) and M5 tracks (0.048 um) in x, SRAMs to
# M3 and M5 tracks (0.036 and 0.048 um). In y lanes snap to rows (0.27 um)
# and M4 tracks (0.048 um), SRAMs to M4 tracks alone.
set macro_grid_x               0.432
set sram_grid_x                0.144
set sram_grid_y                0.048
set macro_grid_y               2.16

# The rows of the strip, its ends and the channels must hold the top's
# cells after repair, which added about half to them at the first
# placement, and the SRAM hold buffers, at no more than this density.
set repair_growth              0.5
set row_density_max            0.70

#------------------------------------------------------------------------------
# Hold-buffer room at the SRAM inputs
#------------------------------------------------------------------------------

# The SRAM view asks 50 ps of hold at every corner, which takes about five
# buffers on each data, address and enable input. Placement density stays
# at this level next to each pin column, so that they fit later.
set hold_buffers_per_pin       5
set hold_buffer_cell           BUFx2_ASAP7_75t_L
set hold_room_width            3.0
set hold_room_density          40

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Release 1.1's pins, written by scripts/pin_table.py from its floorplan
# and from its abstract
set pin_table_floorplan        flow/rast_top/pins_release_1_1_floorplan.txt
set pin_table_released         flow/rast_top/pins_release_1_1.txt

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set signal_layers              M2-M7
set clock_layers               M4-M7

# Share of each layer's tracks held back from global routing. M4 and M6
# carry the east-west buses and keep the most, while M2 and M3 give half
# and a third to the pin access of the strip's cells.
set layer_adjustments          {M2 0.50 M3 0.35 M4 0.20 M5 0.30 M6 0.15 M7 0.25}

#------------------------------------------------------------------------------
# Grid
#------------------------------------------------------------------------------

set supply_pin_layer           M9

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values, in the units of the platform's own settings.
set m8_resistance              8.4e-3
set m9_resistance              8.9e-3

# Assumed power of each SRAM, as in the specification's limits
set sram_power_mw              1.2

# The SRAM view is characterized at 0.7 V, so the drop analysis is given
# the slow corner's supply.
set supply_voltage             0.63

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

# The strip's rows are fuller than at 42% utilization.
set place_density              0.65
set tie_ports                  {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L}
set tie_separation             0.5

set dont_use_cells             {*x1p*_ASAP7_75t_* *xp*_ASAP7_75t_* DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*}

# The top's placement and repairs price no power. Where they did, the repair
# on extracted wires left the top's hold at 6 to 9 ps, or the clock gate of
# the triangle inputs at 25 to 28 ps of setup.
set power_price                0

#------------------------------------------------------------------------------
# Spare cells
#------------------------------------------------------------------------------

# Groups of spares for metal-only changes, placed after global placement
# on a grid over the logic and at the control registers.

set spare_mix          {
    scan_flop            2
    NAND2x1_ASAP7_75t_L  1
    NOR2x1_ASAP7_75t_L   1
    NAND3x1_ASAP7_75t_L  1
    AOI21x1_ASAP7_75t_L  1
    OAI21x1_ASAP7_75t_L  1
    XOR2x1_ASAP7_75t_L   1
    AO22x1_ASAP7_75t_L   1
    INVx1_ASAP7_75t_L    2
    BUFx4_ASAP7_75t_L    1
}
set spare_control_extra {ICGx1_ASAP7_75t_L 1}
set spare_tie          TIELOx1_ASAP7_75t_L
set spare_tie_high     TIEHIx1_ASAP7_75t_L
set spare_tile_cells   100
set spare_grid         {7 3}
set spare_control      {
    apb   {u_apb/*}
    drain {u_drain/*}
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# Chains 0 to 7 run through lanes 0 to 7, chain 8 through the top's flops
# on the core clock and chain 9 through those on the APB clock, so no chain
# crosses a clock domain. The third field names the lane or the clock.
set scan_chains {
    {scan_in[0] scan_out[0] u_lane0}
    {scan_in[1] scan_out[1] u_lane1}
    {scan_in[2] scan_out[2] u_lane2}
    {scan_in[3] scan_out[3] u_lane3}
    {scan_in[4] scan_out[4] u_lane4}
    {scan_in[5] scan_out[5] u_lane5}
    {scan_in[6] scan_out[6] u_lane6}
    {scan_in[7] scan_out[7] u_lane7}
    {scan_in[8] scan_out[8] clk}
    {scan_in[9] scan_out[9] pclk}
}

# Synchronizer stages are found in the netlist at stitching, not listed.
# First stages also go by this name, as the floorplan check finds them.
set scan_ordered               {}
set scan_first_stages          */stage1*
set scan_bin                   5.0
set scan_hop_limit             10.0
set scan_hop_buffer            BUFx2_ASAP7_75t_L
set scan_enable_buffer         BUFx4_ASAP7_75t_L
set scan_enable_tile           16.0
set scan_enable_region         64.0
set scan_enable_region_buffer  BUFx12f_ASAP7_75t_L

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# The tree reaches the lanes' clock pins early by their own insertion, which
# the tree builder reads from the lane views. Trunks are priced on the
# layers that they will be routed on. The rest of the clock wire is
# estimated on M5 (19 ohm/um) rather than at the platform's 51 ohm/um, since
# M4 and M5 carried 57% of the trunk wire at global route.
set data_gate_cell             u_input/u_data_gate/u_icg
set clock_buffers              {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer          BUFx12f_ASAP7_75t_L

# The limit holds the builder's reserve for routing (26 to 29 ps). At 30 ps
# it split the gated branches into leaves of 6 to 12 registers, which took
# 641 buffers and 0.43 mW more than the 421 that it built at 40 ps.
set clock_max_skew             40.0
set clock_max_slew             70.0
set clock_wire_layer           M5

# The SRAM clock gates are built this far ahead of the registers. Every
# SRAM input asks 50 ps of hold, the write side has hundreds of ps of setup
# to spare, and the read side only gains. The lead is built at SS and
# shrinks with the tree at FF, where 40 ps left the SRAM inputs 19 ps early
# and took 1,308 hold buffers. At 60 ps, FF hold after extraction moved by
# 5 ps with the repair margin, and at 50 ps it did not.
set sram_clock_lead            50.0

# The lanes' clock pins are built this far behind. Their branch is four
# levels deep against the registers' thirteen, and global routing added
# 45 ps to the registers' latency at SS but only 16 ps to the lanes', which
# left the lanes' registers 38 ps early and took 5,900 more hold buffers.
set lane_clock_lag             30.0

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Routing costs a few ps of hold at FF, and the lanes' views stand in for
# their routed netlists, so hold is padded beyond the 8 ps uncertainty.
# Repair pads only the ends below the margin: without that, the repair on
# global routes also padded about 3,000 lane-to-top, port and scan ends that
# already met it. The margin after global routing is the larger, since FF
# hold lost up to 3 ps from global routes to extraction. Release 2.0's top
# took 2,467 hold buffers at 15.0 ps, 1,912 at 13.5 ps with flat setup at
# +44.7 ps at the triangle inputs, and 2,071 at 14.2 ps with +47.7 ps.
set setup_slack_margin         10.0
set cts_hold_slack_margin      10.0
set hold_slack_margin          14.2

# After detailed routing, timing is repaired again on extracted wires, where
# a few lane-to-top ends came out 8 ps below the hold margin of global
# routing. The flow times the ports as sign-off does, so the setup aim sits
# just above release 1.0's +48.5 ps. At the triangle inputs hold at FF and
# setup at SS share one window, and an aim of 60 ps stopped the hold repair
# there at 10.7 ps. The hold margin stands 0.2 ps above that of global
# routing, since flat timing reads the top's ends up to 0.05 ps below this
# session.
set routed_hold_margin         14.4
set routed_setup_margin        52.0

# Sign-off reads the SRAM inputs' hold from 1.6 to 3.1 ps below the layout
# tool, depending on the build. The repair on extracted wires therefore
# times them with 4 ps more hold uncertainty than the constraints' 8 ps.
# A routed hold margin of 16 ps everywhere instead cost about 400 hold
# buffers, 330 of them on scan hops.
set sram_hold_uncertainty      12.0

# Hold repair before routing leaves setup at least this much, so that the
# trade between hold and setup at the triangle inputs is settled by the
# repair on extracted wires. Without it the top came out at +28.9 ps of
# setup there.
set hold_setup_margin          52.0

# Hold repair may also use the kit's hold buffers, which the thin-cell rule
# of synthesis leaves out. One replaces a string of small buffers.
set hold_delay_cells           {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

# Hold repair may add buffers up to this share of the cells. Port paths and
# the SRAM inputs take several thousand, more than the default cap allows.
set hold_buffer_percent        100

# Sign-off wants a buffer at every port. An LVT buffer keeps the ports off
# the SLVT share.
set port_buffer_cell           BUFx4_ASAP7_75t_L

#------------------------------------------------------------------------------
# Routing after the tree
#------------------------------------------------------------------------------

# The SRAMs stand on the M5 track grid, so an M5 track runs over each pin
# column, and the router dropped a via onto every pin and stacked them on
# that one track (7,645 violations). M5 is blocked from just west of the
# pin column to the start of the SRAM's own M4 obstruction, so every pin is
# reached on M4 from its channel.
set pin_column_block           {0.012 0.100}

#------------------------------------------------------------------------------
# Final layout
#------------------------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires. Gaps beside SLVT cells take SLVT fillers.
set fill_cells                 {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                                FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_skip_cells         [concat TAPCELL_ASAP7_75t_L $fill_cells]

#------------------------------------------------------------------------------
# Views of hardened blocks
#------------------------------------------------------------------------------

set macro_lefs                 {build/rast_lane/views/rast_lane.lef}
set macro_views                {build/rast_lane/views/rast_lane_ss.lib}
set macro_fast_views           {build/rast_lane/views/rast_lane_ff.lib}
