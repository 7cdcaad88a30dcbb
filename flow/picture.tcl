# ------------------------------------------------------------------------------
# picture.tcl   Layout picture from the final DEF
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and routing below the supply straps
save_image -resolution 0.4 \
    -display_option {Layers/M8 false} -display_option {Layers/M9 false} \
    -display_option {Layers/V8 false} -display_option {Layers/Pad false} \
    $::env(PICTURE_PNG)
