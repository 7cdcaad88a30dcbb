# ------------------------------------------------------------------------------
# eco_picture.tcl   Picture of the ECO's cells and wires
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set picture  $::env(PICTURE_PNG)
file delete -force $picture

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Cells and nets of the ECO
# ------------------------------------------------------------------------------

set cells {}
set nets {}
set lists [open $::env(PICTURE_LISTS)]
foreach line [split [read $lists] "\n"] {
    switch -- [lindex $line 0] {
        cell  { lappend cells [lindex $line 1] }
        route { lappend nets [lindex $line 1] }
    }
}
close $lists
if {[llength $cells] == 0} {
    error "eco_picture: no ECO cells in $::env(PICTURE_LISTS)"
}

# The window holds every new cell and the wires of the routed nets near
# them, with a margin of 3 um.
set x0 1e9
set y0 1e9
set x1 -1e9
set y1 -1e9
foreach name $cells {
    set box [[$block findInst $name] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
}
set margin [expr {3 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
              [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
puts "eco_picture: [llength $cells] cells and [llength $nets] nets in $area um"

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

# The held wires are hidden, so that the routed nets (green) and the new
# cells (red) stand out among the placed cells.
gui::show {
    gui::set_display_controls "Nets/*" visible false
    foreach name $nets {
        gui::highlight_net $name 0
    }
    foreach name $cells {
        gui::highlight_inst $name 1
    }
    save_image -area $area -width 1200 $picture
} false

if {![file exists $picture]} {
    error "eco_picture: $picture was not written"
}
