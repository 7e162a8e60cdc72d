# ----------------------------------------------------------------------
# picture.tcl  Layout picture from a step's DEF
# ----------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_FILE)

proc save_layout_picture {} {
    gui::fit
    gui::set_display_controls "Nets/Power"  visible false
    gui::set_display_controls "Nets/Ground" visible false
    gui::set_display_controls "Misc/Scale bar" visible true
    save_image -resolution 0.1 $::env(IMAGE_FILE)
}

# Pictures are drawn only once the viewer is up.
gui::show save_layout_picture false
