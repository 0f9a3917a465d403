#==============================================================================
# rast_lane.shift.sdc
# Lane constraints, scan shift mode
#==============================================================================

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

set period         10000.0
set setup_margin   300.0
set hold_margin    8.0

#------------------------------------------------------------------------------
# Shift clock
#------------------------------------------------------------------------------

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup $setup_margin [get_clocks clk]
set_clock_uncertainty -hold  $hold_margin  [get_clocks clk]

if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

#------------------------------------------------------------------------------
# Derates
#------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -late  1.05 -net_delay

#------------------------------------------------------------------------------
# Drivers and loads
#------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]

#------------------------------------------------------------------------------
# Test mode
#------------------------------------------------------------------------------

# Scan enable is held high, so every flop loads its scan input and every
# clock gate is open.
set_case_analysis 1 [get_ports scan_en]

#------------------------------------------------------------------------------
# Port budgets on clk
#------------------------------------------------------------------------------

# Half the shift period outside on every port, the functional ones too.
set outside_in     [expr {0.50 * $period}]
set outside_out    [expr {0.50 * $period}]

source /opt/signoff/sdc.tcl

# Budgets count from the register nearest the mean clock arrival. Sign-off
# loads one corner a session and the flow loads two, so the flow names in
# budget_corners the scene whose register each side (max, min) takes.
# Without it both sides take the sign-off helper's own pick.
proc budget_reference {clock side} {
    if {![info exists ::budget_corners] || ![dict exists $::budget_corners $side]} {
        return [at_mean_arrival $clock]
    }
    set found [::clock_arrival::sinks $clock]
    if {[dict size $found] < 2} {
        return [at_mean_arrival $clock]
    }
    set corner [dict get $::budget_corners $side]
    if {![dict exists $found $corner]} {
        error "budget_reference: no scene $corner among [dict keys $found]"
    }
    set pins [dict get $found $corner]
    set mean [::clock_arrival::mean $pins]
    set ranked [lmap {pin time} $pins { list [expr {abs($time - $mean)}] [get_full_name $pin] $pin }]
    list -clock $clock -reference_pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
}

set reference_max [budget_reference clk max]
set reference_min [budget_reference clk min]

# scan chain ends
set_input_delay  {*}$reference_max -max $outside_in  [get_ports scan_in]
set_input_delay  {*}$reference_min -min 0.0          [get_ports scan_in]
set_output_delay {*}$reference_max -max $outside_out [get_ports scan_out]
set_output_delay {*}$reference_min -min 0.0          [get_ports scan_out]

# functional inputs
set_input_delay  {*}$reference_max -max $outside_in  [get_ports {rst_n tri_wake tri_valid tri_data[*] cfg_scissor[*] cfg_cull[*] link_credit}]
set_input_delay  {*}$reference_min -min 0.0          [get_ports {rst_n tri_wake tri_valid tri_data[*] cfg_scissor[*] cfg_cull[*] link_credit}]

# functional outputs
set_output_delay {*}$reference_max -max $outside_out [get_ports {tri_credit link_valid link_data[*]}]
set_output_delay {*}$reference_min -min 0.0          [get_ports {tri_credit link_valid link_data[*]}]
