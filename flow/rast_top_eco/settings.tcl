#==============================================================================
# settings.tcl
# Release 1.2 ECO on release 1.1's routed top
#==============================================================================

#------------------------------------------------------------------------------
# Start and result
#------------------------------------------------------------------------------

set eco_start_stage          10_final
set eco_build                build/rast_top_eco
set eco_stage                11_eco

#------------------------------------------------------------------------------
# Anchors in release 1.1's netlist
#------------------------------------------------------------------------------

set drop_register            {u_drain/drop_event$_SDFF_PP0_}
set head_bit_register        {u_drain/select_data[16]$_DFF_P_}
set counter_low_gate         {u_apb/g_counter[2].u_low_gate/u_icg}
set counter_reset_register   {u_apb/g_counter[2].low[0]$_SDFF_PP0_}
set holding_word_register    {u_apb/holding_word[%d]$_DFF_P_}
set read_data_register       {u_apb/read_data[%d]$_DFF_P_}
set address_buffer           {u_apb/rebuffer%d}

# Scan hops that the new registers are inserted into, named by the register
# at the far end of each hop
set event_hop_end            {u_out_fifo4/read_pointer[0]$_SDFF_PP0_}
set counter_hop_end          {u_apb/g_counter[2].low[10]$_SDFF_PP0_}

#------------------------------------------------------------------------------
# Places of the new groups, um
#------------------------------------------------------------------------------

set event_place              {100.0 151.5}
set counter_place            {22.0 117.0}
set counter_spread           {10.0 8.0}
set decode_place             {67.0 106.3}

#------------------------------------------------------------------------------
# Cells
#------------------------------------------------------------------------------

set eco_flop                 SDFHx1_ASAP7_75t_L
set eco_event_gate           ICGx1_ASAP7_75t_L
set eco_counter_gate         ICGx2_ASAP7_75t_L
set eco_long_wire_buffer     BUFx4_ASAP7_75t_L
set eco_scan_enable_buffer   BUFx4_ASAP7_75t_L
set eco_event_hop_delay      HB1xp67_ASAP7_75t_L
set eco_counter_hop_delay    HB2xp67_ASAP7_75t_L

#------------------------------------------------------------------------------
# Routing
#------------------------------------------------------------------------------

set eco_signal_layers        M2-M7
