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

# Cells, macros and the lower routing. The upper layers are left out, since
# their straps and long wires would cover the floorplan.
set hidden {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8 Pad}
save_image -resolution 0.4 \
    {*}[concat {*}[lmap layer $hidden { list -display_option [list Layers/$layer false] }]] \
    $::env(PICTURE_PNG)
