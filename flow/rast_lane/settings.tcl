#==============================================================================
# settings.tcl
# Lane settings from floorplan to final layout
#==============================================================================

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Core height over width. Lanes stand four across the die and two rows high
# around the strip, so they are taller than wide.
set utilization_pct    58.0
set aspect_ratio       1.517

# The top is floorplanned around the lane's outline, so the core stays at
# the size that the cell area of release 1.0 gave at 58%. Sizing is still
# worked out and reported, and a later netlist only moves the utilization.
set core_sites         1249
set core_rows          378
set core_margin        {1.08 1.08 1.08 1.08}
set site               asap7sc7p5t
set tap_cell           TAPCELL_ASAP7_75t_L
set tap_distance       25.0

#------------------------------------------------------------------------------
# Pins
#------------------------------------------------------------------------------

# Every signal pin is on M5 at the north edge, which faces the strip.
set pin_edge           top
set pin_layer          M5
set pin_pitch_tracks   2
set pin_corner_space   1.0

#------------------------------------------------------------------------------
# Routing and grid
#------------------------------------------------------------------------------

set signal_layers      M2-M5
set clock_layers       M4-M5
set supply_pin_layer   M5

#------------------------------------------------------------------------------
# Placement
#------------------------------------------------------------------------------

set place_density      0.70

# Thin cells as in synthesis, and flops and latches without a scan twin.
# Clock gates stay in the ICGx1 to ICGx5 family: the DC family's enable
# asks about 75 ps of setup at SS against about 40 ps, and the enables of
# the configuration gates come from ports with 60% of the period spent
# outside. The DC gates also drew twice the power: the eight lanes' gates
# took 0.70 mW on the workload with them and 0.36 mW without.
set dont_use_cells     {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* ICG*DC_ASAP7_75t_*
}

# Placement and repairs price power too. Global placement then lines
# registers up by clock, which shortened the lane's clock tree: 0.4 mW less
# clock power over the eight lanes.
set power_price        1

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
set spare_tile_cells   50
set spare_grid         {4 6}
set spare_control      {
    classification {u_classify/*}
    walker         {u_walk/tile_* u_walk/box_* u_walk/phase* u_walk/remaining* u_walk/row_first* u_walk/kind*}
}

#------------------------------------------------------------------------------
# Scan
#------------------------------------------------------------------------------

# One chain through every flop: input port, output port, flop patterns
set scan_chains        {{scan_in scan_out *}}
set scan_ordered       {}
set scan_bin           5.0
set scan_hop_limit     10.0
set scan_hop_buffer    BUFx2_ASAP7_75t_L
set scan_enable_buffer BUFx4_ASAP7_75t_L
set scan_enable_tile   8.0

#------------------------------------------------------------------------------
# Clock tree
#------------------------------------------------------------------------------

# Sign-off holds the port registers within 5% of the period (44 ps) of the
# mean arrival, and clock pins to 60 ps of slew at TT. The tree aims at
# 70 ps at SS, which leaves that limit some room. The trunks are priced on
# M5, whose 19 ohm/um the platform's clock wire estimate of 51 ohm/um would
# overstate.
set clock_buffers      {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer  BUFx12f_ASAP7_75t_L
set clock_max_skew     30.0
set clock_max_slew     70.0
set clock_wire_layer   M5

#------------------------------------------------------------------------------
# Timing repair
#------------------------------------------------------------------------------

# Hold at FF is padded beyond the 8 ps uncertainty, to 16.5 ps before
# routing. A scan hop inside one clock leaf holds about 17.5 ps by itself,
# and at the earlier 18 ps nearly every such hop took a buffer. Routing
# takes a few ps, so timing is repaired once more on extracted wires, hold
# to 17 ps, since sign-off reads the input ports up to 1 ps below the
# layout tool, and setup to 50 ps, which keeps the worst path above that of
# release 1.0. The names differ from the constraints' own margins, which
# are read later in the same scope.
set setup_slack_margin  10.0
set hold_slack_margin   16.5
set routed_hold_margin  17.0
set routed_setup_margin 50.0

# SLVT cells with more setup slack than this at SS go back to LVT after
# routing. A swap slows a cell by a few ps, so such paths keep well over
# the repair's margin.
set recover_slack       125.0

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

# Each M5 strap has a via stack down to the M2 rail of every row, whose M4
# pads already take about one M4 track in six across the strap. With the
# platform's reserve of 0.25 on top, a few gcell edges beside the straps
# stayed one track over, though the detailed router finished clean either
# way.
set route_adjustment   0.10

#------------------------------------------------------------------------------
# Final layout
#------------------------------------------------------------------------------

# Plain fillers only, since decap cells put in after routing can break
# spacing to the wires. Gaps beside SLVT cells take SLVT fillers, so that
# the implant stays whole.
set fill_cells         {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
                        FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set netlist_skip_cells [concat TAPCELL_ASAP7_75t_L $fill_cells]

#------------------------------------------------------------------------------
# Views of hardened blocks
#------------------------------------------------------------------------------

set macro_lefs         {}
set macro_views        {}
