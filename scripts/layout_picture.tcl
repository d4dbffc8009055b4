# Layout picture of a level

set platform $::env(FLOW_HOME)/platforms/asap7
set def_file $::env(PICTURE_DEF)
set image_file $::env(PICTURE_PNG)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
if {[info exists ::env(TF_MEMORY)]} {
    read_lef $platform/lef/fakeram7_256x256.lef
} else {
    read_lef $platform/lef/fakeram_256x128.lef
}
if {[info exists ::env(PICTURE_LEFS)]} {
    foreach lef $::env(PICTURE_LEFS) {
        read_lef $lef
    }
}
read_def $def_file

# Draw cells and signal wires, without the supply straps
set resolution 0.25
if {[info exists ::env(PICTURE_RESOLUTION)]} {
    set resolution $::env(PICTURE_RESOLUTION)
}
save_image -resolution $resolution \
    -display_option {{Nets/Power} false} -display_option {{Nets/Ground} false} \
    -display_option {{Misc/Scale bar} true} $image_file
puts "picture: $image_file"
exit
