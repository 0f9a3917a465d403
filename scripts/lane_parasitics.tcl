#==============================================================================
# lane_parasitics.tcl
# Share of lane drivers without parasitics
#==============================================================================

# A lane SPEF cut short between two nets reads without an error, and the
# nets after the cut would then count as pin loads. The extractor leaves out
# a few nets of a whole lane too (35 full adder outputs, 0.1% of its
# drivers), so up to five times that share may lack parasitics. Outputs on
# no net, such as those of spare cells, have no wire to annotate and are
# counted apart.
proc check_lane_parasitics {check lanes {max_pct 0.5}} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set listed 0
    set unannotated 0
    set open 0
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated} $line all partially]} {
            set listed [expr {$partially eq ""}]
            continue
        }
        if {!$listed} continue
        set name [string trim $line]
        foreach lane $lanes {
            if {[string first $lane/ $name] == 0} {
                set pin [get_pins -quiet $name]
                if {[llength $pin] == 1 && [llength [get_nets -quiet -of_objects $pin]] == 0} {
                    incr open
                } else {
                    incr unannotated
                }
                break
            }
        }
    }
    puts "$check: $open lane outputs on no net, left out of the parasitics count"

    set drivers 0
    foreach lane $lanes {
        incr drivers [llength [get_pins -of_objects [get_cells $lane/*] -filter "direction == output"]]
    }
    set pct [expr {$drivers ? 100.0 * $unannotated / $drivers : 100.0}]
    if {$pct > $max_pct} {
        puts [format "%s: %d of %d lane drivers have no parasitics (%.2f%%, at most %.1f%%)" \
            $check $unannotated $drivers $pct $max_pct]
        exit 2
    }
}
