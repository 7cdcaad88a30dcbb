# ------------------------------------------------------------------------------
# eco_route.tcl   Routing of the changed nets with all others held
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# The router rips up neighbours and the clock trunks to mend its own
# violations, whatever their wire type, so this scratch session from the DEF
# makes every other net special, with its wires as special wires, routes the
# listed nets alone, and writes a DEF whose nets are those. The routed nets
# are then spliced into the ECO's DEF.
read_layouts
read_def $::env(ECO_PLACED_DEF)
set block [ord::get_db_block]

set routed [dict create]
set new_cells {}
set lists [open $::env(ECO_LISTS)]
foreach line [split [read $lists] "\n"] {
    if {[lindex $line 0] eq "route"} { dict set routed [lindex $line 1] 1 }
    if {[lindex $line 0] eq "cell"} { lappend new_cells [lindex $line 1] }
}
close $lists

# Wires of other nets on M1 and M2 over a new cell's pins would shut the pin
# off, so those nets are routed again too, unless they carry a clock. With
# none released, one pin had no access point; a reach of 100 nm
# around the pins released 102 nets, and the pins' own boxes 49.
set reach 0
set pin_boxes {}
foreach name $new_cells {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set box [$iterm getBBox]
        lappend pin_boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                               [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
}
set region [list 1e9 1e9 -1e9 -1e9]
foreach box $pin_boxes {
    lassign $box x1 y1 x2 y2
    lassign $region rx1 ry1 rx2 ry2
    set region [list [expr {min($rx1, $x1)}] [expr {min($ry1, $y1)}] [expr {max($rx2, $x2)}] [expr {max($ry2, $y2)}]]
}
lassign $region rx1 ry1 rx2 ry2
set access_layers {M1 V1 M2}

proc covers_pin {shape} {
    set x1 [$shape xMin]
    set y1 [$shape yMin]
    set x2 [$shape xMax]
    set y2 [$shape yMax]
    if {$x2 < $::rx1 || $x1 > $::rx2 || $y2 < $::ry1 || $y1 > $::ry2} { return 0 }
    set layer [expr {[$shape isVia] ? [[[$shape getTechVia] getBottomLayer] getName] : [[$shape getTechLayer] getName]}]
    if {[$shape isVia]} { set layer [expr {$layer eq "M1" ? "V1" : "other"}] }
    if {$layer ni $::access_layers} { return 0 }
    foreach box $::pin_boxes {
        lassign $box bx1 by1 bx2 by2
        if {$x2 >= $bx1 && $x1 <= $bx2 && $y2 >= $by1 && $y1 <= $by2} { return 1 }
    }
    return 0
}

# ------------------------------------------------------------------------------
# Held nets
# ------------------------------------------------------------------------------

set held 0
set shapes 0
set released 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
    set wire [$net getWire]
    if {$wire ne "NULL" && [$net getSigType] ne "CLOCK"} {
        set blocking 0
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[covers_pin $shape]} { set blocking 1; break }
        }
        if {$blocking} {
            odb::dbWire_destroy $wire
            dict set routed [$net getName] 1
            incr released
            continue
        }
    }
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                set box [$via getBBox]
                set x [expr {[$shape xMin] - [$box xMin]}]
                set y [expr {[$shape yMin] - [$box yMin]}]
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "eco_route: $held nets held with $shapes shapes, $released released from new pins, [dict size $routed] nets to route"

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $trunk_layers
global_route
set violations [detailed_route_clean $::env(ECO_ROUTE_DRC)]
puts "eco_route: $violations violations after detailed route"

set unrouted 0
dict for {name _} $routed {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} { incr unrouted }
}
puts "eco_route: $unrouted listed nets without wires"
if {$violations > 0 || $unrouted > 0} {
    puts "eco_route: FAIL the changed nets did not route clean"
    exit 1
}

set out [open $::env(ECO_ROUTE_LISTS) w]
dict for {name _} $routed { puts $out "route $name" }
close $out
write_def $::env(ECO_ROUTED_DEF)
