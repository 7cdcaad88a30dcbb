# ------------------------------------------------------------------------------
# abstract_derive.tcl   Outline and pins of a derivative from the block's
# ------------------------------------------------------------------------------

# Writes the seed of a derivative's abstract table (ABSTRACT_TABLE) from its
# synthesized netlist and the block's table (ABSTRACT_BLOCK): a core of
# core_aspect at core_utilization of the netlist's cells and macros, in whole
# rows and sites, the block's core margin, and every signal pin on the edge
# and track phase of the block's, at the same share of its edge. The
# derivative's floorplan reads the seed; its kept table is then written from
# that layout by abstract_table.tcl, with the supply pins.
#
#   SYNTH_NETLIST=synth.v ABSTRACT_BLOCK=flow/abstract.tsv ABSTRACT_TABLE=seed.tsv \
#       <layout tool> flow/abstract_derive.tcl

source [file join [file dirname [info script]] settings.tcl]

read_layouts
read_libraries slow
read_verilog $::env(SYNTH_NETLIST)
link_design brecon_rxd

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Block table
# ------------------------------------------------------------------------------

set pin_rows {}
set table [open $::env(ABSTRACT_BLOCK)]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        die    { lassign [lrange $fields 1 4] die_x0 die_y0 die_x1 die_y1 }
        core   { lassign [lrange $fields 1 4] core_x0 core_y0 core_x1 core_y1 }
        pin    { lappend pin_rows [lrange $fields 1 end] }
        supply {}
        default { error "abstract_derive: unknown row in $::env(ABSTRACT_BLOCK): $line" }
    }
}
close $table
set margin [expr {$core_x0 - $die_x0}]
if {$core_y0 - $die_y0 != $margin || $die_x1 - $core_x1 != $margin || $die_y1 - $core_y1 != $margin} {
    error "abstract_derive: the block's core margin is not the same on every side"
}

# ------------------------------------------------------------------------------
# Outline
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Rows and sites at the aspect, the count of rows taken that gives the
# utilization nearest to the plan.
set site ""
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} break
}
set site_width  [$site getWidth]
set row_height  [$site getHeight]
set total [expr {$cell_area + $macro_area}]
set wanted_rows [expr {sqrt($total / $core_utilization * $core_aspect) * $dbu / $row_height}]
set best ""
foreach rows [list [expr {int(floor($wanted_rows))}] [expr {int(ceil($wanted_rows))}]] {
    set sites [expr {int(round(double($rows) * $row_height / $core_aspect / $site_width))}]
    set area [expr {double($rows) * $row_height * $sites * $site_width / $dbu / $dbu}]
    set miss [expr {abs($total / $area - $core_utilization)}]
    if {$best eq "" || $miss < [lindex $best 2]} { set best [list $rows $sites $miss] }
}
lassign $best rows sites
set new_core_x1 [expr {$margin + $sites * $site_width}]
set new_core_y1 [expr {$margin + $rows * $row_height}]
set new_die_x1  [expr {$new_core_x1 + $margin}]
set new_die_y1  [expr {$new_core_y1 + $margin}]
puts [format "abstract_derive: cells %.1f um2, macros %.1f um2, core %d rows of %d sites, %.2f x %.2f um, utilization %.1f %%, die %.2f x %.2f um (%.0f um2)" \
    $cell_area $macro_area $rows $sites [expr {($new_core_x1 - $margin) / double($dbu)}] [expr {($new_core_y1 - $margin) / double($dbu)}] \
    [expr {100.0 * $total * $dbu * $dbu / (double($sites) * $site_width * $rows * $row_height)}] \
    [expr {$new_die_x1 / double($dbu)}] [expr {$new_die_y1 / double($dbu)}] \
    [expr {double($new_die_x1) * $new_die_y1 / $dbu / $dbu}]]

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Each pin keeps its layer, size, edge and the phase of its track; its middle
# moves to the same share of the new edge and then to the nearest track of
# that phase. The edges grow, so pins that stood on distinct tracks still do.
set track_pitch 48
set old_width  [expr {$die_x1 - $die_x0}]
set old_height [expr {$die_y1 - $die_y0}]
set moved {}
foreach row $pin_rows {
    lassign $row name layer x0 y0 x1 y1
    set cx [expr {($x0 + $x1) / 2}]
    set cy [expr {($y0 + $y1) / 2}]
    set half_x [expr {($x1 - $x0) / 2}]
    set half_y [expr {($y1 - $y0) / 2}]
    if {$x0 == $die_x0 || $x1 == $die_x1} {
        set phase [expr {$cy % $track_pitch}]
        set target [expr {double($cy - $die_y0) / $old_height * $new_die_y1}]
        set cy [expr {$phase + round(($target - $phase) / $track_pitch) * $track_pitch}]
        if {$x1 == $die_x1} { set cx [expr {$new_die_x1 - $half_x}] }
    } elseif {$y0 == $die_y0 || $y1 == $die_y1} {
        set phase [expr {$cx % $track_pitch}]
        set target [expr {double($cx - $die_x0) / $old_width * $new_die_x1}]
        set cx [expr {$phase + round(($target - $phase) / $track_pitch) * $track_pitch}]
        if {$y1 == $die_y1} { set cy [expr {$new_die_y1 - $half_y}] }
    } else {
        error "abstract_derive: pin $name does not lie on the block's edge"
    }
    lappend moved [list pin $name $layer [expr {$cx - $half_x}] [expr {$cy - $half_y}] [expr {$cx + $half_x}] [expr {$cy + $half_y}]]
}

# Two pins on one layer must not share a place.
set places [lmap row $moved { join [lrange $row 2 4] , }]
if {[llength [lsort -unique $places]] != [llength $places]} {
    error "abstract_derive: two pins fell on one track"
}

set out [open $::env(ABSTRACT_TABLE) w]
puts $out "# Seed of a derivative's abstract, written by flow/abstract_derive.tcl from its netlist and the block's table."
puts $out "# Database units of $dbu a micron. Pin rows: name, layer, box."
puts $out [join [list die 0 0 $new_die_x1 $new_die_y1] \t]
puts $out [join [list core $margin $margin $new_core_x1 $new_core_y1] \t]
foreach row $moved { puts $out [join $row \t] }
close $out
puts "abstract_derive: [llength $moved] pins written to $::env(ABSTRACT_TABLE)"
