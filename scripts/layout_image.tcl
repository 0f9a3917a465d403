#==============================================================================
# layout_image.tcl
# Picture of a placed level
#==============================================================================

set level    $::env(LEVEL)
set platform $::env(FLOW_HOME)/platforms/asap7
set def      build/$level/6_place.def
set image    doc/images/${level}_placed.png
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

# The supply grid would hide the cells, and signal wires are not routed yet.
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
