#==============================================================================
# synth.tcl
# Gate synthesis of one level at the slow corner
#==============================================================================

set options [dict merge {blackbox {}} $argv]
set top      [dict get $options top]
set out      [dict get $options out]
set sdc      [dict get $options sdc]
set files    [dict get $options files]
set blackbox [dict get $options blackbox]

set platform "$env(FLOW_HOME)/platforms/asap7"
set libdir   "$platform/lib/NLDM"

set_thread_count 8

#------------------------------------------------------------------------------
# Libraries
#------------------------------------------------------------------------------

# LVT first, so that its units and its flops lead. The SRAM view is in ns and
# pF and must come last.
foreach vt {LVT SLVT} {
    read_liberty [list \
        $libdir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $libdir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $libdir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty $libdir/fakeregfile_128x64.lib

read_lef [list \
    $platform/lef/asap7_tech_1x_201209.lef \
    $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
    $platform/lef/fakeregfile_128x64.lef]

# Every flop must have a scan twin of the same clock edge (DFFHQN to SDFH),
# so DFFHQx4, the falling-edge and set/reset flops and latches are barred.
# Scan flops go in after the floorplan. The thin cells are barred as the
# platform does, for pin access.
set_dont_use [list \
    DFFHQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_* DFFLQ*_ASAP7_75t_* \
    DHLx*_ASAP7_75t_* DLLx*_ASAP7_75t_* SDF*_ASAP7_75t_* \
    *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]

#------------------------------------------------------------------------------
# Design
#------------------------------------------------------------------------------

set rtl_options [list -top $top]
foreach module $blackbox {
    lappend rtl_options -blackbox $module
}
read_rtl {*}$rtl_options {*}$files

# Registers stay as written, for the RTL check at sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

read_sdc -read_dir /opt/signoff $sdc

# Clock gates are instantiated in the RTL and must stay, open or not.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

#------------------------------------------------------------------------------
# Synthesis and reports
#------------------------------------------------------------------------------

# SLVT counts a tenth larger than its LVT twin, which keeps it near 15% of
# the cells against a limit of 28%. A further 5% on paths between registers
# leaves room for what the layout loses after placement.
set_layout_estimate -figures {leak_price 0.1 derate 0.05}

# The inner stages guide the equivalence check and leave the netlist as it
# is.
synthesize -effort high -stages $out/stages

file mkdir $out
write_netlist $out/$top.v
report_results               > $out/results.rpt
report_cell_usage            > $out/cells.rpt
report_design_area           > $out/area.rpt
report_estimate              > $out/estimate.rpt
report_checks -path_count 20 > $out/paths.rpt

# Share of SLVT cells among all placed cells
set total 0
set fast  0
foreach cell [get_cells -hierarchical *] {
    set ref [get_property $cell ref_name]
    if {![string match *_ASAP7_75t_* $ref]} continue
    incr total
    if {[string match *_ASAP7_75t_SL $ref]} { incr fast }
}
set share [expr {$total ? 100.0 * $fast / $total : 0.0}]
set summary [open $out/vt.rpt w]
puts $summary [format "%-12s %8d" cells $total]
puts $summary [format "%-12s %8d" slvt_cells $fast]
puts $summary [format "%-12s %8.1f" slvt_pct $share]
close $summary
puts [format "SLVT share %.1f%% of %d cells" $share $total]
