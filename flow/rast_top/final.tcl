#==============================================================================
# final.tcl
# Top fill, final checks and hand-off files
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl

load_stage 9_route
load_fast_corner
read_top_constraints

#------------------------------------------------------------------------------
# Fill
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

#------------------------------------------------------------------------------
# Checks
#------------------------------------------------------------------------------

check_placement -verbose

foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $build/10_final.grid_$net.rpt
}

# The checker writes one entry for each marker and nothing when clean.
drt::check_drc -output_file $build/10_final.drc.rpt
set channel [open $build/10_final.drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "final route markers: $markers"
if {$markers > 0} {
    error "final: $markers route markers, see $build/10_final.drc.rpt"
}

save_stage 10_final

#------------------------------------------------------------------------------
# Hand-off files
#------------------------------------------------------------------------------

# Taps and fillers carry no logic, so the netlist leaves them out. The
# parasitics are the top's own nets, with each lane a macro.
file mkdir $build/final
write_def $build/final/$level.def
write_verilog -remove_cells $netlist_skip_cells $build/final/$level.v

# The register that port budgets count from is picked on the extracted
# wires, as sign-off picks it.
extract_corner_parasitics $build/final/$level.spef
read_top_constraints
report_stage 10_final
