#==============================================================================
# common.tcl
# Libraries, constraints and checkpoints for every level
#==============================================================================

set level    $::env(LEVEL)
set build    build/$level
set platform $::env(FLOW_HOME)/platforms/asap7
set libdir   $platform/lib/NLDM

set_thread_count 8

source flow/$level/settings.tcl
source scripts/utilization.tcl

# The tool set-up gives the options and commands of its own that the stages
# call (tool_* procs).
if {![info exists ::env(FLOW_LAYOUT_HOOK)]} {
    error "common: FLOW_LAYOUT_HOOK names no script of the tool set-up"
}
source $::env(FLOW_LAYOUT_HOOK)

#------------------------------------------------------------------------------
# Slow corner views
#------------------------------------------------------------------------------

# The SRAM view is in ns and pF, so it is read after the cells.
foreach vt {LVT SLVT} {
    read_liberty $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $libdir/fakeregfile_128x64.lib
foreach view $macro_views {
    read_liberty $view
}

#------------------------------------------------------------------------------
# Loading and saving stages
#------------------------------------------------------------------------------

# Sign-off picks the register that port budgets count from in a session of
# one corner. Setup binds at SS and hold at FF, so max budgets take the pick
# of the ss scene and min budgets that of the ff scene. Port setup at FF and
# port hold at SS then count from the other corner's register and can read
# several ps apart from sign-off, with well over 30 ps of slack left.
set ::budget_corners {max ss min ff}

# After the clock tree is built, read again with clock_tree_built 1, so that
# clocks propagate and port budgets count from the registers' mean latency.
proc read_constraints {{clock_tree_built 0}} {
    global level platform
    set ::clock_tree_built $clock_tree_built
    read_sdc constraints/$level.func.sdc

    # Scan enable stays free in layout, so that the shift paths are timed
    # and repaired together with the functional ones. The tester settles it
    # many core periods before a capture edge, so it is timed from the edge
    # itself and its buffer tree has the whole period.
    unset_case_analysis [get_ports scan_en]
    set_input_delay {*}[budget_reference clk max] -max 0.0 [get_ports scan_en]
    set_input_delay {*}[budget_reference clk min] -min 0.0 [get_ports scan_en]

    source $platform/setRC.tcl
    set_dont_use $::dont_use_cells

    # Synthesis sets the threshold mix against the SLVT share limit, so
    # repairs keep each cell's threshold when they size it.
    set_opt_config -keep_sizing_vt 1

    # A level's settings decide whether its placement and repairs price
    # power too.
    if {$::power_price} {
        tool_power_price
    }
}

proc load_netlist {netlist} {
    global level platform macro_lefs
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
    read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
    read_lef $platform/lef/fakeregfile_128x64.lef
    foreach lef $macro_lefs {
        read_lef $lef
    }
    read_verilog $netlist
    link_design $level
    read_constraints
}

proc load_stage {name} {
    global build
    read_db $build/$name.odb
    read_constraints
}

# The tool set-up may name a script of checks that ends each stage.
proc save_stage {name} {
    global build
    write_db  $build/$name.odb
    write_def $build/$name.def
    if {[info exists ::env(FLOW_STAGE_HOOK)]} {
        set ::flow_stage $name
        source $::env(FLOW_STAGE_HOOK)
    }
}
