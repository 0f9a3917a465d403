#==============================================================================
# eco.tcl
# TRI_CULL counter added to release 1.1's routed top
#==============================================================================

source flow/common.tcl
source flow/rast_top/strip.tcl
source flow/rast_top/corners.tcl
source flow/rast_top_eco/settings.tcl
source $::env(FLOW_ECO_HOOK)

load_stage $eco_start_stage
load_fast_corner
tool_keep_port_buffers
read_top_constraints

# The edits are timed on the released parasitics until they are routed
read_corner_parasitics $build/final/rast_top.spef

set build $eco_build
file mkdir $build/final

set block  [ord::get_db_block]
set db     [ord::get_db]

#------------------------------------------------------------------------------
# Helpers
#------------------------------------------------------------------------------

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: no instance $name"
    }
    return $inst
}

proc pin_net {inst_name pin} {
    set net [[[find_inst $inst_name] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco: $inst_name/$pin is not connected"
    }
    return $net
}

# Names of new objects keep the netlist's escaped bus brackets
proc escaped {name} {
    return [string map {\[ \\\[ \] \\\]} $name]
}

proc new_net {name} {
    set name [escaped $name]
    if {[$::block findNet $name] ne "NULL"} {
        error "eco: net $name exists already"
    }
    return [odb::dbNet_create $::block $name]
}

# A new cell at a place given in um, with its pins on the nets given
proc new_cell {name master place connections} {
    set name [escaped $name]
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    lassign $place x y
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    lappend ::eco_cells $inst
    return $inst
}

proc move_pin {inst_name pin net} {
    set iterm [[find_inst $inst_name] findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend ::eco_moved_pins "$inst_name/$pin"
}

proc place_of {inst_name} {
    set box [[find_inst $inst_name] getBBox]
    return [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# The logic driver of a net, found back through buffers and hold buffers
proc logic_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "eco: net [$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![string match BUF* $master] && ![string match HB* $master]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Places in a small grid round a centre, one for each cell of a group
proc spread {centre spread index count} {
    lassign $centre x y
    lassign $spread width height
    set columns [expr {int(ceil(sqrt($count)))}]
    set column  [expr {$index % $columns}]
    set row     [expr {$index / $columns}]
    return [list [expr {$x - $width / 2.0 + $width * $column / $columns}] \
                 [expr {$y - $height / 2.0 + $height * $row / $columns}]]
}

set eco_cells      {}
set eco_moved_pins {}

#------------------------------------------------------------------------------
# Existing cells stay where they are
#------------------------------------------------------------------------------

set start_status {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set start_status [$inst getName] $status
    if {$status eq "PLACED" && ![string match FILLER* [[$inst getMaster] getName]]} {
        $inst setPlacementStatus FIRM
    }
}

tool_open_edits

#------------------------------------------------------------------------------
# Cull event in the drain
#------------------------------------------------------------------------------

set drop_next      [pin_net $drop_register D]
set drop_clock     [pin_net $drop_register CLK]
set event_scan_en  [pin_net $drop_register SE]
set head_bit       [logic_source [pin_net $head_bit_register D]]
set event_hop      [pin_net $event_hop_end SI]

set head_bit_far   [new_net u_drain/cull_head_bit]
set cull_next      [new_net u_drain/cull_next]
set cull_enable    [new_net u_drain/u_cull_gate/enable]
set cull_clock     [new_net u_drain/cull_clock]
set cull_event_n   [new_net u_drain/cull_event_n]
set cull_event     [new_net u_drain/cull_event]
set cull_event_far [new_net u_apb/cull_event_n]

# The head bit is taken at the east end of the strip, so a buffer there
# drives the long wire to the event register.
set head_bit_driver ""
foreach iterm [$head_bit getITerms] {
    if {[$iterm isOutputSignal]} {
        set head_bit_driver [[$iterm getInst] getName]
    }
}
new_cell u_drain/eco_head_bit_buffer $eco_long_wire_buffer [place_of $head_bit_driver] \
    [list A $head_bit Y $head_bit_far]

set place $event_place
new_cell u_drain/eco_cull_next AND2x2_ASAP7_75t_L $place \
    [list A $drop_next B $head_bit_far Y $cull_next]
new_cell u_drain/eco_cull_enable OR2x2_ASAP7_75t_L $place \
    [list A $cull_next B $cull_event Y $cull_enable]
new_cell u_drain/u_cull_gate/u_icg $eco_event_gate $place \
    [list CLK $drop_clock ENA $cull_enable SE $event_scan_en GCLK $cull_clock]

# Each inserted group's registers clock later than the register ahead of
# it, through their new gate, so the hop into the group takes a delay cell
# for hold.
set event_scan_in [new_net u_drain/cull_scan_in]
new_cell u_drain/eco_cull_scan_hold $eco_event_hop_delay $place \
    [list A $event_hop Y $event_scan_in]
new_cell {u_drain/cull_event$_SDFF_PP0_} $eco_flop $place \
    [list CLK $cull_clock D $cull_next SE $event_scan_en SI $event_scan_in QN $cull_event_n]
new_cell u_drain/eco_cull_event INVx1_ASAP7_75t_L $place \
    [list A $cull_event_n Y $cull_event]
new_cell u_drain/eco_cull_event_buffer $eco_long_wire_buffer $place \
    [list A $cull_event_n Y $cull_event_far]
move_pin $event_hop_end SI $cull_event_n

#------------------------------------------------------------------------------
# TRI_CULL counter
#------------------------------------------------------------------------------

set counter_clock [pin_net $counter_low_gate CLK]
set counter_hop   [pin_net $counter_hop_end SI]

# The inverted core reset is the other input of the AND gate in front of a
# counter's bit 0, whose next value is its own inverse while out of reset.
set own_output [pin_net $counter_reset_register QN]
set driver     ""
foreach iterm [[pin_net $counter_reset_register D] getITerms] {
    if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
    }
}
if {![string match AND2* [[$driver getMaster] getName]]} {
    error "eco: bit 0 of the anchor counter is not driven by an AND gate"
}
set not_reset [[$driver findITerm A] getNet]
if {$not_reset eq $own_output} {
    set not_reset [[$driver findITerm B] getNet]
}

# New scan enable branch for the counter's registers and gates
set counter_scan [new_net u_apb/cull_scan_en]
new_cell u_apb/eco_cull_scan_enable $eco_scan_enable_buffer $counter_place \
    [list A [pin_net $counter_low_gate SE] Y $counter_scan]

set low_clock   [new_net u_apb/cull_low_clock]
set high_clock  [new_net u_apb/cull_high_clock]
set low_enable  [new_net {u_apb/g_counter[4].u_low_gate/enable}]
set high_enable [new_net {u_apb/g_counter[4].u_high_gate/enable}]
set full_n      [new_net u_apb/cull_low_full_n]

# Registers in scan order: low_full, the low half, the high half
set registers {}
lappend registers [list {u_apb/g_counter[4].low_full$_SDFF_PP0_} $low_clock $full_n]
foreach half {low high} {
    set clock [expr {$half eq "low" ? $low_clock : $high_clock}]
    for {set bit 0} {$bit < 16} {incr bit} {
        set output [new_net u_apb/cull_${half}_n_$bit]
        dict set counter_output $half $bit $output
        lappend registers [list "u_apb/g_counter\[4\].${half}\[$bit\]\$_SDFF_PP0_" $clock $output]
    }
}

set scan_in [new_net u_apb/cull_scan_in]
new_cell u_apb/eco_cull_scan_hold $eco_counter_hop_delay $counter_place \
    [list A $counter_hop Y $scan_in]

set count [llength $registers]
set index 0
foreach register $registers {
    lassign $register name clock output
    set next [new_net "u_apb/cull_next_$index"]
    dict set register_next $name $next
    new_cell $name $eco_flop [spread $counter_place $counter_spread $index $count] \
        [list CLK $clock D $next SE $counter_scan SI $scan_in QN $output]
    set scan_in $output
    incr index
}
move_pin $counter_hop_end SI $scan_in

# Gates: the low half steps on every event, the high half on an event with
# the low half full, and both open on the reset
new_cell u_apb/eco_low_enable NAND2x1_ASAP7_75t_L $counter_place \
    [list A $cull_event_far B $not_reset Y $low_enable]
new_cell u_apb/eco_high_enable OAI21x1_ASAP7_75t_L $counter_place \
    [list A1 $full_n A2 $cull_event_far B $not_reset Y $high_enable]
new_cell {u_apb/g_counter[4].u_low_gate/u_icg} $eco_counter_gate $counter_place \
    [list CLK $counter_clock ENA $low_enable SE $counter_scan GCLK $low_clock]
new_cell {u_apb/g_counter[4].u_high_gate/u_icg} $eco_counter_gate $counter_place \
    [list CLK $counter_clock ENA $high_enable SE $counter_scan GCLK $high_clock]

# Each half counts up from its inverted outputs. Bit i toggles when every
# bit below it is 1, that is when the OR of their inverted outputs is 0.
foreach half {low high} {
    set below [dict get $counter_output $half 0]
    set name  "u_apb/g_counter\[4\].${half}\[0\]\$_SDFF_PP0_"
    new_cell u_apb/eco_${half}_next_0 AND2x2_ASAP7_75t_L $counter_place \
        [list A $below B $not_reset Y [dict get $register_next $name]]
    for {set bit 1} {$bit < 16} {incr bit} {
        set output [dict get $counter_output $half $bit]
        set sum    [new_net u_apb/cull_${half}_sum_$bit]
        set name   "u_apb/g_counter\[4\].${half}\[$bit\]\$_SDFF_PP0_"
        new_cell u_apb/eco_${half}_sum_$bit XOR2x1_ASAP7_75t_L $counter_place \
            [list A $output B $below Y $sum]
        new_cell u_apb/eco_${half}_next_$bit AND2x2_ASAP7_75t_L $counter_place \
            [list A $sum B $not_reset Y [dict get $register_next $name]]
        if {$bit < 15} {
            set carry [new_net u_apb/cull_${half}_carry_$bit]
            new_cell u_apb/eco_${half}_carry_$bit OR2x2_ASAP7_75t_L $counter_place \
                [list A $below B $output Y $carry]
            set below $carry
        }
    }
}

# The low half is full at 0xFFFE: bit 0 clear and bits 1 to 15 set
set groups {}
foreach first {1 6 11} {
    set group [new_net u_apb/cull_full_group_$first]
    set connections {}
    foreach pin {A B C D E} bit [list $first [expr {$first + 1}] [expr {$first + 2}] [expr {$first + 3}] [expr {$first + 4}]] {
        lappend connections $pin [dict get $counter_output low $bit]
    }
    new_cell u_apb/eco_full_group_$first OR5x1_ASAP7_75t_L $counter_place [concat $connections Y $group]
    lappend groups $group
}
set ones [new_net u_apb/cull_low_ones]
new_cell u_apb/eco_full_ones NOR3x1_ASAP7_75t_L $counter_place \
    [list A [lindex $groups 0] B [lindex $groups 1] C [lindex $groups 2] Y $ones]
new_cell u_apb/eco_full_next AND3x1_ASAP7_75t_L $counter_place \
    [list A $ones B [dict get $counter_output low 0] C $not_reset \
          Y [dict get $register_next {u_apb/g_counter[4].low_full$_SDFF_PP0_}]]

#------------------------------------------------------------------------------
# Read data select
#------------------------------------------------------------------------------

# TRI_CULL is read for holding word 0xC, which fell to the default arm
# before. Each read-data register takes the counter bit for that word and
# its old input otherwise, from the counter's inverted output n:
# (select | old) & !(select & n).
set word_high [new_net u_apb/cull_word_high]
new_cell u_apb/eco_word_high NOR2x1_ASAP7_75t_L [place_of [format $holding_word_register 3]] \
    [list A [pin_net [format $holding_word_register 3] QN] \
          B [pin_net [format $holding_word_register 2] QN] Y $word_high]

set selects {}
for {set copy 0} {$copy < 4} {incr copy} {
    set select [new_net u_apb/cull_select_$copy]
    new_cell u_apb/eco_select_$copy AND3x2_ASAP7_75t_L [place_of [format $read_data_register [expr {$copy * 8}]]] \
        [list A $word_high \
              B [pin_net [format $holding_word_register 1] QN] \
              C [pin_net [format $holding_word_register 0] QN] Y $select]
    lappend selects $select
}

for {set bit 0} {$bit < 32} {incr bit} {
    set register [format $read_data_register $bit]
    set old      [pin_net $register D]
    set select   [lindex $selects [expr {$bit / 8}]]
    set half     [expr {$bit < 16 ? "low" : "high"}]
    set counter  [dict get $counter_output $half [expr {$bit % 16}]]
    set masked   [new_net u_apb/cull_read_masked_$bit]
    set chosen   [new_net u_apb/cull_read_next_$bit]
    new_cell u_apb/eco_read_mask_$bit NAND2x1_ASAP7_75t_L [place_of $register] \
        [list A $select B $counter Y $masked]
    new_cell u_apb/eco_read_select_$bit OA21x2_ASAP7_75t_L [place_of $register] \
        [list A1 $select A2 $old B $masked Y $chosen]
    move_pin $register D $chosen
}

#------------------------------------------------------------------------------
# APB address decode
#------------------------------------------------------------------------------

# The decode sees word 0xC as 0xA (TRI_DROP), whose decode is the same. Only
# the holding register keeps the address as it came.
set address {}
foreach bit {2 3 4 5} {
    dict set address $bit [pin_net [format $holding_word_register [expr {$bit - 2}]] D]
}
set address_2_n [new_net u_apb/cull_address_2_n]
set address_3_n [new_net u_apb/cull_address_3_n]
set word_c      [new_net u_apb/cull_word_c]
set word_c_n    [new_net u_apb/cull_word_c_n]
set decode_3    [new_net u_apb/cull_decode_address_3]
set decode_4    [new_net u_apb/cull_decode_address_4]

new_cell u_apb/eco_address_2_n INVx1_ASAP7_75t_L $decode_place \
    [list A [dict get $address 2] Y $address_2_n]
new_cell u_apb/eco_address_3_n INVx1_ASAP7_75t_L $decode_place \
    [list A [dict get $address 3] Y $address_3_n]
new_cell u_apb/eco_word_c AND4x1_ASAP7_75t_L $decode_place \
    [list A [dict get $address 5] B [dict get $address 4] C $address_3_n D $address_2_n Y $word_c]
new_cell u_apb/eco_word_c_n INVx1_ASAP7_75t_L $decode_place \
    [list A $word_c Y $word_c_n]

foreach bit {3 4} decode [list $decode_3 $decode_4] {
    set net  [dict get $address $bit]
    set keep [format $holding_word_register [expr {$bit - 2}]]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set name [[$iterm getInst] getName]
        if {[lsearch -exact $eco_cells [$iterm getInst]] >= 0} continue
        if {[$iterm getInst] eq [find_inst $keep]} continue
        lappend sinks [list $name [[$iterm getMTerm] getName]]
    }
    if {![llength $sinks]} {
        error "eco: address bit $bit reaches no decode gate"
    }
    foreach sink $sinks {
        move_pin {*}$sink $decode
    }
}
new_cell u_apb/eco_decode_address_3 OR2x2_ASAP7_75t_L $decode_place \
    [list A [dict get $address 3] B $word_c Y $decode_3]
new_cell u_apb/eco_decode_address_4 AND2x2_ASAP7_75t_L $decode_place \
    [list A [dict get $address 4] B $word_c_n Y $decode_4]

#------------------------------------------------------------------------------
# Place and route the edit
#------------------------------------------------------------------------------

global_connect

set channel [open $build/$eco_stage.changes.txt w]
foreach inst $eco_cells {
    puts $channel "added [$inst getName] [[$inst getMaster] getName]"
}
foreach pin $eco_moved_pins {
    puts $channel "moved $pin"
}
close $channel
puts "eco: [llength $eco_cells] cells added, [llength $eco_moved_pins] pins moved"

lassign [split $eco_signal_layers -] bottom_layer top_layer
set result [tool_follow_edits \
    [list -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $build/$eco_stage.drc.rpt] \
    [list -ext_model_file $platform/rcx_patterns.rules]]
puts "eco: follow edits $result"
global_route -end_incremental

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_status $name]} {
        $inst setPlacementStatus [dict get $start_status $name]
    }
}

#------------------------------------------------------------------------------
# Fill and checks
#------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect
check_placement -verbose

drt::check_drc -output_file $build/$eco_stage.drc.rpt
set channel [open $build/$eco_stage.drc.rpt]
set markers [regexp -all {violation type:} [read $channel]]
close $channel
puts "eco route markers: $markers"
if {$markers > 0} {
    error "eco: $markers route markers, see $build/$eco_stage.drc.rpt"
}

save_stage $eco_stage

#------------------------------------------------------------------------------
# Hand-off files
#------------------------------------------------------------------------------

write_def $build/final/rast_top.def
write_verilog -remove_cells $netlist_skip_cells $build/final/rast_top.v
extract_corner_parasitics $build/final/rast_top.spef
read_top_constraints
report_stage $eco_stage
