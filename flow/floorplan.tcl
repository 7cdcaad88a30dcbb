# ------------------------------------------------------------------------------
# floorplan.tcl   Outline, macros, pins, taps and rows
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

read_layouts
read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design brecon_rxd
read_sdc $::env(FUNC_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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

# Die, core and signal pins are those of release 1.3 (flow/abstract.tsv), so
# chip keeps its abstract whatever synthesis gives: sized from the netlist,
# one site of core width follows about 25 cells.
set abstract [dict create]
set pin_rows {}
set table [open $abstract_table]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        die - core { dict set abstract [lindex $fields 0] [lmap value [lrange $fields 1 4] { expr {$value / double($dbu)} }] }
        pin        { lappend pin_rows [lrange $fields 1 end] }
        supply     {}
        default    { error "floorplan: unknown row in $abstract_table: $line" }
    }
}
close $table
lassign [dict get $abstract die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $abstract core] core_x0 core_y0 core_x1 core_y1
set core_width  [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f %% (%.0f %% planned)" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] [expr {100.0 * $core_utilization}]]

initialize_floorplan -site $site_name \
    -die_area  [list $die_x0 $die_y0 $die_x1 $die_y1] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pins lie on the west edge at R0, so MY turns them east.
proc macro_size {inst} {
    set master [$inst getMaster]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# Stacked macros keep a gap, since their M4 pins reach the top and bottom
# edges and abutted pins break the spacing rule.
# Every column is moved by under 30 nm so that the middle of its signal pins
# (24 nm squares on the pin edge) lies 4 nm east of an M5 track. On the
# track, and 13 nm off it, the router reached the pins of the meter register
# files with wires that touched their supply pins. At R0 the pins lie on the
# west edge, at MY on the east edge.
proc place_column {column x y orient} {
    set width [lindex [macro_size [lindex $column 0]] 0]
    if {$orient eq "MY"} {
        set pins [expr {$x + $width - $::macro_pin_middle}]
    } else {
        set pins [expr {$x + $::macro_pin_middle}]
    }
    set track [expr {$::m5_offset + round(($pins - $::m5_offset) / $::m5_pitch) * $::m5_pitch}]
    set x [expr {$x + $track + $::macro_pin_shift - $pins}]
    foreach inst $column {
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
        set y [expr {$y + [lindex [macro_size $inst] 1] + $::macro_stack_gap}]
    }
}

# Facing pairs from left to right: the left column faces east, the right one
# west, across a shared channel.
proc place_pairs {columns x y} {
    foreach {left right} $columns {
        place_column $left $x $y MY
        set x [expr {$x + [lindex [macro_size [lindex $left 0]] 0] + $::macro_channel}]
        if {$right eq ""} break
        place_column $right $x $y R0
        set x [expr {$x + [lindex [macro_size [lindex $right 0]] 0] + $::macro_gap}]
    }
}

proc row_width {columns} {
    set width 0.0
    set index 0
    foreach column $columns {
        set width [expr {$width + [lindex [macro_size [lindex $column 0]] 0]}]
        set width [expr {$width + ($index % 2 == 0 ? $::macro_channel : $::macro_gap)}]
        incr index
    }
    expr {$width - ($index % 2 == 0 ? $::macro_gap : $::macro_channel)}
}

# Latency buffer macros are the buffer master on the clk_core tree; the other
# copies of that master are undo records and join the lookup macros.
set buffer_insts {}
set lookup_insts [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {$master eq $buffer_macro && [clock_root $inst] eq $buffer_clock} {
        lappend buffer_insts $inst
    } elseif {$master in $lookup_macros} {
        dict lappend lookup_insts $master $inst
    } else {
        error "floorplan: macro [$inst getName] of $master has no place in the plan"
    }
}
set buffer_insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffer_insts]

# Lookup columns as tall as the flow cache, stacking copies of one master.
set band_height 0.0
foreach master $lookup_macros {
    if {![dict exists $lookup_insts $master]} continue
    set band_height [expr {max($band_height, [lindex [macro_size [lindex [dict get $lookup_insts $master] 0]] 1])}]
}
set lookup_columns {}
foreach master $lookup_macros {
    if {![dict exists $lookup_insts $master]} continue
    set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $lookup_insts $master]]
    set column {}
    set height 0.0
    foreach inst $insts {
        set size [lindex [macro_size $inst] 1]
        if {$height + $size > $band_height + $macro_stack_gap * [llength $column] + 1e-3} {
            lappend lookup_columns $column
            set column {}
            set height 0.0
        }
        lappend column $inst
        set height [expr {$height + $size}]
    }
    lappend lookup_columns $column
}

# A master whose copies leave a short last column (five tenant and counter
# RAMs in columns of two) would face a half-empty partner across its channel,
# with the other half of its pins toward the back of the next pair. Short
# columns therefore go to the east end of the row, where the last pair's
# west-facing column takes them.
set full_columns  {}
set short_columns {}
set column_depth  [dict create]
foreach column $lookup_columns {
    set master [[[lindex $column 0] getMaster] getName]
    if {![dict exists $column_depth $master]} { dict set column_depth $master [llength $column] }
    if {[llength $column] < [dict get $column_depth $master]} {
        lappend short_columns $column
    } else {
        lappend full_columns $column
    }
}
set lookup_columns [concat $full_columns $short_columns]

set buffer_columns [lmap inst $buffer_insts { list $inst }]
set buffer_height  [lindex [macro_size [lindex $buffer_insts 0]] 1]

set middle_band [expr {$core_height - $band_height - $buffer_height}]
puts [format "floorplan: lookup band %.2f um, buffer row %.2f um, middle band %.2f um" $band_height $buffer_height $middle_band]
if {$middle_band < $macro_channel} {
    error "floorplan: core height $core_height leaves no datapath band between the macro rows"
}

set lookup_x [expr {$core_x0 + ($core_width - [row_width $lookup_columns]) / 2}]
set buffer_x [expr {$core_x0 + ($core_width - [row_width $buffer_columns]) / 2}]
place_pairs $lookup_columns $lookup_x $core_y0
# Macros snap to the 48 nm pin grid, so the buffer row's origin is taken
# down to it to stay inside the core.
set buffer_y [expr {floor(($core_y1 - $buffer_height) / 0.048) * 0.048}]
place_pairs $buffer_columns $buffer_x $buffer_y

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# ------------------------------------------------------------------------------
# Taps and rows
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

# Every port takes its shape from the table, and the table has no other pin.
set ports [lsort [lmap bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} continue
    $bterm getName
}]]
set table_ports [lsort -unique [lmap row $pin_rows { lindex $row 0 }]]
if {$ports ne $table_ports} {
    set missing [lmap name $ports { if {$name in $table_ports} continue; set name }]
    set extra [lmap name $table_ports { if {$name in $ports} continue; set name }]
    error "floorplan: ports and $abstract_table differ: not in the table [lrange $missing 0 4], not in the netlist [lrange $extra 0 4]"
}
foreach row $pin_rows {
    lassign $row name layer x0 y0 x1 y1
    place_pin -pin_name $name -layer $layer \
        -location [list [expr {($x0 + $x1) / 2.0 / $dbu}] [expr {($y0 + $y1) / 2.0 / $dbu}]] \
        -pin_size [list [expr {($x1 - $x0) / double($dbu)}] [expr {($y1 - $y0) / double($dbu)}]]
}
puts "floorplan: [llength $pin_rows] pins from $abstract_table"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/1_floorplan.odb
