#==============================================================================
# layout_image.tcl
# Picture of a placed or a routed level
#==============================================================================

# STATE is placed (the last placement stage) or routed (the final layout).
set level    $::env(LEVEL)
set state    $::env(STATE)
set platform $::env(FLOW_HOME)/platforms/asap7
set defs     {placed 6_place.def routed final/%s.def}
if {![dict exists $defs $state]} {
    error "layout image: STATE $state is none of [dict keys $defs]"
}
set def      build/$level/[format [dict get $defs $state] $level]
set image    doc/images/${level}_${state}.png
set width    800

# The lane's cells fill every pixel, so a narrower picture keeps it small.
if {$level eq "rast_lane"} {
    set width 400
}

source flow/$level/settings.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lef $macro_lefs {
    read_lef $lef
}
read_def $def

# The supply grid would hide the cells and the signal wires.
set options {}
foreach option {
    {Nets/Power false}
    {Nets/Ground false}
    {Instances/Physical/Welltap false}
    {Instances/Physical/Endcap false}
} {
    lappend options -display_option $option
}

file mkdir [file dirname $image]
save_image {*}$options -width $width $image
puts "picture of $def in $image"
