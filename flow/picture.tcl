source flow/settings.tcl

read_lef $kit/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $kit/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master $macro_masters {
    read_lef $kit/lef/$master.lef
}
read_def $env(DEF)

set resolution 0.25
if {[info exists env(RESOLUTION)]} {
    set resolution $env(RESOLUTION)
}
save_image -resolution $resolution -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Instances/Physical/*Tap* false} $env(IMAGE)
