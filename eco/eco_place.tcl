# ------------------------------------------------------------------------------
# eco_place.tcl   Netlist edits and placement of the ECO cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_layouts
read_def $::env(ECO_BASE_DEF)
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Netlist edits
# ------------------------------------------------------------------------------

# The edits name every net whose pins change; those lose their wires and are
# routed again, and a net left with no pin is removed.
source $::env(ECO_EDITS)

set touched {}
foreach name $eco_touched_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend touched $name
}
puts "eco_place: [llength $eco_new_cells] cells added, [llength $eco_removed_cells] removed, [llength $touched] nets to route"

# ------------------------------------------------------------------------------
# Start points
# ------------------------------------------------------------------------------

# A new cell starts at the middle of the placed cells it connects to, and a
# cell fed only by new cells at the middle of those, once they have a place.
set new_insts [lmap name $eco_new_cells { $block findInst $name }]
set placed [dict create]
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        if {[dict exists $placed [$inst getName]]} continue
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                set known [dict exists $placed [$neighbour getName]]
                if {!$known && [lsearch -exact $new_insts $neighbour] >= 0} continue
                lassign [$neighbour getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs] == 0} continue
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed [$inst getName] 1
    }
}
if {[dict size $placed] != [llength $new_insts]} {
    puts "eco_place: FAIL [expr {[llength $new_insts] - [dict size $placed]}] new cells have no placed neighbour"
    exit 1
}

# ------------------------------------------------------------------------------
# Room in the fill
# ------------------------------------------------------------------------------

# The layout is filled, so fill and decap are taken out in a window around
# each start point: three rows high and the cell's width plus 2 um each side.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set fill_rows [dict create]
foreach other [$block getInsts] {
    if {![regexp {^(FILLER|DECAP)} [[$other getMaster] getName]]} continue
    set box [$other getBBox]
    dict lappend fill_rows [$box yMin] [list $other [$box xMin] [$box xMax]]
}
set fill_removed {}
foreach inst $new_insts {
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set x_low  [expr {$x - $margin}]
    set x_high [expr {$x + $width + $margin}]
    set y_low  [expr {$y - 2 * $row_height}]
    set y_high [expr {$y + 2 * $row_height}]
    dict for {row cells} $fill_rows {
        if {$row < $y_low || $row >= $y_high} continue
        set kept {}
        foreach entry $cells {
            lassign $entry other low high
            if {$high <= $x_low || $low >= $x_high} {
                lappend kept $entry
                continue
            }
            lappend fill_removed "[$other getName] [[$other getMaster] getName]"
            odb::dbInst_destroy $other
        }
        dict set fill_rows $row $kept
    }
}
puts "eco_place: [llength $fill_removed] fill and decap cells taken out"

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every other cell is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] >= 0} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

foreach inst $new_insts {
    lassign [$inst getLocation] x y
    puts "eco_place: [$inst getName] [[$inst getMaster] getName] at [expr {$x / 1000.0}] [expr {$y / 1000.0}]"
}

filler_placement $fill_cells
# Cells added here take the supplies by the grid's rules.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

set out [open $::env(ECO_LISTS) w]
foreach name $touched { puts $out "route $name" }
foreach inst $new_insts { puts $out "cell [$inst getName]" }
foreach entry $fill_removed { puts $out "fill_removed $entry" }
close $out
write_def $::env(ECO_PLACED_DEF)
