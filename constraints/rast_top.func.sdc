#==============================================================================
# rast_top.func.sdc
# Top constraints, functional mode
#==============================================================================

if {![info exists ::clock_tree_built]} { set ::clock_tree_built 0 }

set core_period    888.9
set apb_period     5000.0
set hold_margin    8.0

#------------------------------------------------------------------------------
# Clocks
#------------------------------------------------------------------------------

create_clock -name clk  -period $core_period [get_ports clk]
create_clock -name pclk -period $apb_period  [get_ports pclk]

set_clock_uncertainty -setup 26.7         [get_clocks clk]
set_clock_uncertainty -setup 150.0        [get_clocks pclk]
set_clock_uncertainty -hold  $hold_margin [get_clocks {clk pclk}]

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

# Scan enable is held low in this mode. The shift mode times the chains.
set_case_analysis 0 [get_ports scan_en]

#------------------------------------------------------------------------------
# Core clock ports
#------------------------------------------------------------------------------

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

# triangle input, 65% of the period outside
set_input_delay  {*}$reference_max -max 578.0 [get_ports {tri_valid tri_data[*]}]
set_input_delay  {*}$reference_min -min 0.0   [get_ports {tri_valid tri_data[*]}]
set_output_delay {*}$reference_max -max 578.0 [get_ports tri_ready]
set_output_delay {*}$reference_min -min 0.0   [get_ports tri_ready]

# fine-raster output
set_output_delay {*}$reference_max -max 400.0 [get_ports {out_valid out_data[*]}]
set_output_delay {*}$reference_min -min 0.0   [get_ports {out_valid out_data[*]}]
set_input_delay  {*}$reference_max -max 400.0 [get_ports out_ready]
set_input_delay  {*}$reference_min -min 0.0   [get_ports out_ready]

# Chains 0 to 8 run on the core clock. The tester does not sample them in
# this mode, and a fifth of the period keeps their paths timed.
set_input_delay  {*}$reference_max -max [expr {0.20 * $core_period}] [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_input_delay  {*}$reference_min -min 0.0                          [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8]}]
set_output_delay {*}$reference_max -max [expr {0.20 * $core_period}] [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]
set_output_delay {*}$reference_min -min 0.0                          [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8]}]

#------------------------------------------------------------------------------
# APB clock ports
#------------------------------------------------------------------------------

set reference_max [budget_reference pclk max]
set reference_min [budget_reference pclk min]

# APB, half its period outside
set_input_delay  {*}$reference_max -max 2500.0 [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_input_delay  {*}$reference_min -min 0.0    [get_ports {psel penable pwrite paddr[*] pwdata[*]}]
set_output_delay {*}$reference_max -max 2500.0 [get_ports {prdata[*] pready pslverr}]
set_output_delay {*}$reference_min -min 0.0    [get_ports {prdata[*] pready pslverr}]

# Chain 9 runs through the APB registers.
set_input_delay  {*}$reference_max -max [expr {0.20 * $apb_period}] [get_ports {scan_in[9]}]
set_input_delay  {*}$reference_min -min 0.0                         [get_ports {scan_in[9]}]
set_output_delay {*}$reference_max -max [expr {0.20 * $apb_period}] [get_ports {scan_out[9]}]
set_output_delay {*}$reference_min -min 0.0                         [get_ports {scan_out[9]}]

#------------------------------------------------------------------------------
# Resets
#------------------------------------------------------------------------------

# rst_n is asynchronous to clk and enters the three-flop reset synchronizer
# only. Its wire to the first stage is bounded by one core period. The zero
# input delay gives the port an arrival, without which the first stage's D
# is an unconstrained endpoint.
set_input_delay {*}[budget_reference clk max] -max 0.0 [get_ports rst_n]
set_input_delay {*}[budget_reference clk min] -min 0.0 [get_ports rst_n]
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous reset has no hold relation to clk.
set_false_path -hold -from [get_ports rst_n]

# presetn is asynchronous to pclk and enters its own reset synchronizer only.
# Its wire to the first stage is bounded by one APB period, and it gets an
# arrival as rst_n does.
set_input_delay {*}[budget_reference pclk max] -max 0.0 [get_ports presetn]
set_input_delay {*}[budget_reference pclk min] -min 0.0 [get_ports presetn]
set_max_delay $apb_period -ignore_clock_latency -from [get_ports presetn]
# An asynchronous reset has no hold relation to pclk.
set_false_path -hold -from [get_ports presetn]

#------------------------------------------------------------------------------
# Crossings between clk and pclk
#------------------------------------------------------------------------------

# The APB side sends four-phase request levels, the grant of the core's
# re-arm after a core reset, and held data to the core. Each level enters a
# two-flop synchronizer and the data is sampled only after the synchronized
# request, so one core period bounds the wires.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# The clocks are asynchronous, so no hold relation holds between them.
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The core side answers with acknowledge levels, read data held until the
# request falls, and its reset level, each through a two-flop synchronizer
# or qualified by one. One core period bounds the wires.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# The clocks are asynchronous, so no hold relation holds between them.
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
