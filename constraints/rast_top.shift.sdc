#==============================================================================
# rast_top.shift.sdc
# Top constraints, scan shift mode
#==============================================================================

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

set shift_period   10000.0
set core_period    888.9
set setup_margin   300.0
set hold_margin    8.0

#------------------------------------------------------------------------------
# Shift clocks
#------------------------------------------------------------------------------

create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]

set_clock_uncertainty -setup $setup_margin [get_clocks {clk pclk}]
set_clock_uncertainty -hold  $hold_margin  [get_clocks {clk pclk}]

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

# The SRAMs have a typical view only, so their own delays get 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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

# The tester holds both resets inactive while the chains shift, so their
# synchronizers take only the chain.
set_case_analysis 1 [get_ports {rst_n presetn}]

#------------------------------------------------------------------------------
# Core clock ports
#------------------------------------------------------------------------------

# Half the shift period outside on every port, the functional ones too.
set outside_in     [expr {0.50 * $shift_period}]
set outside_out    [expr {0.50 * $shift_period}]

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

# chains 0 to 8
set_input_delay  {*}$reference_max -max $outside_in  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay  {*}$reference_min -min 0.0          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$reference_max -max $outside_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$reference_min -min 0.0          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

# triangle input, fine-raster output and core reset
set_input_delay  {*}$reference_max -max $outside_in  [get_ports {tri_valid tri_data[*] out_ready}]
set_input_delay  {*}$reference_min -min 0.0          [get_ports {tri_valid tri_data[*] out_ready}]
set_output_delay {*}$reference_max -max $outside_out [get_ports {tri_ready out_valid out_data[*]}]
set_output_delay {*}$reference_min -min 0.0          [get_ports {tri_ready out_valid out_data[*]}]

#------------------------------------------------------------------------------
# APB clock ports
#------------------------------------------------------------------------------

set reference_max [budget_reference pclk max]
set reference_min [budget_reference pclk min]

# chain 9
set_input_delay  {*}$reference_max -max $outside_in  [get_ports {scan_in[9]}]
set_input_delay  {*}$reference_min -min 0.0          [get_ports {scan_in[9]}]
set_output_delay {*}$reference_max -max $outside_out [get_ports {scan_out[9]}]
set_output_delay {*}$reference_min -min 0.0          [get_ports {scan_out[9]}]

# APB and its reset
set_input_delay  {*}$reference_max -max $outside_in  [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$reference_min -min 0.0          [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$reference_max -max $outside_out [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$reference_min -min 0.0          [get_ports {prdata[*] pready pslverr}]

#------------------------------------------------------------------------------
# Crossings between clk and pclk
#------------------------------------------------------------------------------

# No chain crosses between the domains. The functional crossings, four-phase
# request, re-arm and acknowledge levels through two-flop synchronizers with
# held data, keep the bound of the functional mode.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# No shift path crosses, so the crossings need no hold check.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The same bound holds in the other direction.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# No shift path crosses, so the crossings need no hold check.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
