# ------------------------------------------------------------------------------
# picture.tcl   Layout picture from the final DEF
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
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    error "picture: no placed design in $::env(PICTURE_DEF)"
}
set dbu [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Clock trunk and H-tree
# ------------------------------------------------------------------------------

# The clk_core tree is walked from its port through buffers, inverters and
# the clock mux. Its trunk and H-tree are the nets with the trunk routing rule.
set port [$block findBTerm clk_core]
if {$port eq "NULL"} {
    error "picture: no clk_core port"
}
set tree_nets [list [$port getNet]]
set trunk_nets {}
for {set index 0} {$index < [llength $tree_nets]} {incr index} {
    set net [lindex $tree_nets $index]
    if {[$net getNonDefaultRule] ne "NULL"} {
        lappend trunk_nets $net
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {![$iterm isInputSignal] || [$master isSequential] || [$master isBlock]} continue
        foreach output [[$iterm getInst] getITerms] {
            set next [$output getNet]
            if {[$output isOutputSignal] && $next ne "NULL" && $next ni $tree_nets} {
                lappend tree_nets $next
            }
        }
    }
}
if {[llength $trunk_nets] == 0} {
    error "picture: no trunk or H-tree net on the clk_core tree"
}
puts "picture: [llength $tree_nets] clk_core nets, trunk and H-tree [lmap net $trunk_nets { $net getName }]"

# The trunk wires are about 0.1 um wide, under one pixel here, so a net of
# the picture alone traces them 1 um wide. Highlights are drawn at about 40%
# opacity, so every box is laid four times to stand out from the density map.
set trace [odb::dbNet_create $block picture_clock_trace]
$trace setSpecial
set swire [odb::dbSWire_create $trace ROUTED]
set grow  [expr {round(0.45 * $dbu)}]
set paths [odb::dbWirePathItr]
set path  [odb::dbWirePath]
set step  [odb::dbWirePathShape]
foreach net $trunk_nets {
    $paths begin [$net getWire]
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $step]} {
            set shape [$step cget -shape]
            if {[$shape isVia]} continue
            foreach copy {1 2 3 4} {
                odb::dbSBox_create $swire [$shape getTechLayer] \
                    [expr {[$shape xMin] - $grow}] [expr {[$shape yMin] - $grow}] \
                    [expr {[$shape xMax] + $grow}] [expr {[$shape yMax] + $grow}] STRIPE
            }
        }
    }
}

# ------------------------------------------------------------------------------
# Picture
# ------------------------------------------------------------------------------

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getName]
    }
}
puts "picture: [llength $macros] macros"

# Die with a margin, and room on the east side for the density legend
set die [$block getDieArea]
set x0  [expr {[$die xMin] / double($dbu) - 3}]
set y0  [expr {[$die yMin] / double($dbu) - 3}]
set x1  [expr {[$die xMax] / double($dbu) + 3 + 0.12 * [$die dx] / $dbu}]
set y1  [expr {[$die yMax] / double($dbu) + 3}]

# Display controls work only in the GUI, which runs offscreen here and closes
# when the script is done. The density map is opaque and hides the routing.
gui::show {
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Placement Density" visible true
    gui::set_heatmap Placement Taps       0
    gui::set_heatmap Placement Filler     0
    gui::set_heatmap Placement GridX      2
    gui::set_heatmap Placement GridY      2
    gui::set_heatmap Placement Alpha      255
    gui::set_heatmap Placement ShowLegend 1
    gui::set_heatmap Placement rebuild

    # Macros in blue, clock trace in magenta
    foreach macro $macros {
        gui::highlight_inst $macro 7
    }
    gui::highlight_net [$trace getName] 3

    save_image -area [list $x0 $y0 $x1 $y1] -width 1200 $picture
} false

if {![file exists $picture]} {
    error "picture: $picture was not written"
}
