#==============================================================================
# settings.tcl
# Lane floorplan, grid and placement settings
#==============================================================================

#------------------------------------------------------------------------------
# Floorplan
#------------------------------------------------------------------------------

# Core height over width. Lanes stand four across the die and two rows high
# around the strip, so they are taller than wide.
set utilization_pct    58.0
set aspect_ratio       1.517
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

# Thin cells as in synthesis, and flops and latches without a scan twin
set dont_use_cells     {
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
    DFFHQx4_ASAP7_75t_* DFFLQ*_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_*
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
# Views of hardened blocks
#------------------------------------------------------------------------------

set macro_lefs         {}
set macro_views        {}
