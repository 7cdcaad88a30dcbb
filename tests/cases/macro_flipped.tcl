# ------------------------------------------------------------------------------
# macro_flipped.tcl   Placed DEF with one lookup macro turned around
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_layouts
read_def $::env(CASE_DEF)

# The first flow-cache macro whose pins face east is turned to face west,
# away from its channel and onto the back of its neighbour.
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128" || [$inst getOrient] ne "MY"} continue
    set before [$inst getBBox]
    set x0 [$before xMin]
    set y0 [$before yMin]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    set after [$inst getBBox]
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $x0 - [$after xMin]}] [expr {$y + $y0 - [$after yMin]}]
    $inst setPlacementStatus FIRM
    puts "macro_flipped: [$inst getName] turned from MY to R0"
    break
}

file mkdir [file dirname $::env(CASE_OUT)]
write_def $::env(CASE_OUT)
