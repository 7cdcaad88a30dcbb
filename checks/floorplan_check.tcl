# ------------------------------------------------------------------------------
# floorplan_check.tcl   Placed design against floorplan and scan targets
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_layouts
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set failures 0

proc verdict {name ok text} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc um {value} { expr {double($value) / $::dbu} }

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

set aspect [expr {double([$core dy]) / [$core dx]}]
verdict outline [expr {abs($aspect - $core_aspect) < 0.02}] [format "core %.2f x %.2f um, aspect %.3f" \
    [um [$core dx]] [um [$core dy]] $aspect]

set cell_area  0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        set cell_area [expr {$cell_area + $area}]
    }
}

# The floorplan starts at the set utilization; scan flops and repair buffers
# may add up to 15 points before the clock tree.
set utilization [expr {($cell_area + $macro_area) / $core_area}]
verdict utilization [expr {$core_utilization == 0.53 && $utilization >= 0.50 && $utilization <= 0.68}] \
    [format "%.1f%% now, %.0f%% set at the start" [expr {100 * $utilization}] [expr {100 * $core_utilization}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# Pins lie on the west edge at R0 and MX, on the east edge at MY and R180.
proc pin_side {inst} {
    expr {[$inst getOrient] in {MY R180} ? "east" : "west"}
}

proc overlaps_y {a b} {
    set boxa [$a getBBox]
    set boxb [$b getBBox]
    expr {[$boxa yMin] < [$boxb yMax] && [$boxb yMin] < [$boxa yMax]}
}

# Nearest macro on one side, among those that share some height.
proc neighbour {inst side} {
    set best ""
    set best_gap 1e12
    set box [$inst getBBox]
    foreach other $::macros {
        if {$other eq $inst || ![overlaps_y $inst $other]} continue
        set obox [$other getBBox]
        set gap [expr {$side eq "east" ? [$obox xMin] - [$box xMax] : [$box xMin] - [$obox xMax]}]
        if {$gap >= 0 && $gap < $best_gap} { set best $other; set best_gap $gap }
    }
    list $best [um $best_gap]
}

set legal_errors {}
set facing_errors {}
set halo_errors {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER PLACED}} { lappend legal_errors "[$inst getName] unplaced" }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend legal_errors "[$inst getName] outside the core"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend legal_errors "[$inst getName] overlaps [$other getName]"
        }
    }

    set side [pin_side $inst]
    lassign [neighbour $inst $side] other gap
    if {$other ne "" && $gap < $macro_channel - 0.5} {
        lappend facing_errors "[$inst getName] faces [$other getName] across [format %.2f $gap] um"
    } elseif {$other ne "" && [pin_side $other] eq $side} {
        lappend facing_errors "[$inst getName] faces the back of [$other getName]"
    }
}
verdict macros      [expr {[llength $legal_errors] == 0}] "[llength $macros] macros [join [lrange $legal_errors 0 4] {; }]"
verdict orientation [expr {[llength $facing_errors] == 0}] "pin edges toward their channels [join [lrange $facing_errors 0 4] {; }]"

# Keep-outs: no row inside a macro's halo, nor, once legalized, any cell
# centre.
set halo [expr {round($macro_halo * $dbu) - 1}]
set row_errors 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$rbox xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$rbox xMax] && \
            [$rbox yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$rbox yMax]} {
            incr row_errors
        }
    }
}
set legalized [expr {![info exists ::env(CHECK_STAGE)] || $::env(CHECK_STAGE) ne "global"}]
set intruders 0
foreach inst [$block getInsts] {
    if {!$legalized} break
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    set cx [expr {([$box xMin] + [$box xMax]) / 2}]
    set cy [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {$cx > [$mbox xMin] - $halo && $cx < [$mbox xMax] + $halo && $cy > [$mbox yMin] - $halo && $cy < [$mbox yMax] + $halo} {
            incr intruders
            if {[llength $halo_errors] < 3} { lappend halo_errors "[$inst getName] by [$macro getName]" }
        }
    }
}
verdict keepouts [expr {$row_errors == 0 && $intruders == 0}] \
    "$row_errors rows and $intruders cells inside a [format %.2f $macro_halo] um halo [join $halo_errors {; }]"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set pin_rules {
    mac_*     west  0.0 1.0
    dec_*     east  0.0 1.0
    reg_*     north 0.5 1.0
    clk_reg   north 0.5 1.0
    clk_core  north 0.9 1.0
    scan_clk  north 0.9 1.0
    rst_*     north 0.9 1.0
    scan_mode north 0.9 1.0
    scan_en   north 0.9 1.0
    scan_in*  south 0.0 1.0
    scan_out* south 0.0 1.0
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach {pattern edge low high} $pin_rules {
        if {![string match $pattern $name]} continue
        incr counted
        set box [$bterm getBBox]
        set cx [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set cy [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set at [expr {$edge in {north south} ? ($cx - [$die xMin]) / [$die dx] : ($cy - [$die yMin]) / [$die dy]}]
        switch $edge {
            west  { set on_edge [expr {[$box xMin] == [$die xMin]}] }
            east  { set on_edge [expr {[$box xMax] == [$die xMax]}] }
            north { set on_edge [expr {[$box yMax] == [$die yMax]}] }
            south { set on_edge [expr {[$box yMin] == [$die yMin]}] }
        }
        if {!$on_edge || $at < $low || $at > $high} { lappend misplaced "$name off the $edge edge span" }
        break
    }
}
set ports [llength [lsearch -all -not -regexp [lmap b [$block getBTerms] { $b getSigType }] {POWER|GROUND}]]
verdict pins [expr {[llength $misplaced] == 0 && $counted == $ports}] \
    "$counted of $ports ports by the edge table [join [lrange $misplaced 0 4] {; }]"

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

set tech [ord::get_db_tech]
lassign [split $signal_layers -] bottom_layer top_layer
set bottom_level [[$tech findLayer $bottom_layer] getRoutingLevel]
set top_level    [[$tech findLayer $top_layer] getRoutingLevel]
set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high_pins }
        }
    }
}
verdict layers [expr {$bottom_level >= 1 && $top_level <= 7 && $high_pins == 0}] \
    "signals on $signal_layers, $high_pins signal pins above M7"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

# Each chain runs from scan_in[i] through its gate to an SI pin, flop to flop
# by QN, and out through a gate to scan_out[i], within one clock tree. Repair
# may have put buffers on any link.
proc link_loads {net {depth 0}} {
    set loads {}
    if {$net eq "NULL" || $depth > 8} { return $loads }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
            lappend loads {*}[link_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

# True where a net reaches a port of the pattern, through port buffers.
proc reaches_port {net pattern {depth 0}} {
    if {$net eq "NULL" || $depth > 4} { return 0 }
    foreach bterm [$net getBTerms] {
        if {[string match $pattern [$bterm getName]]} { return 1 }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] &&
            [reaches_port [[$inst findITerm Y] getNet] $pattern [expr {$depth + 1}]]} { return 1 }
    }
    return 0
}

proc next_scan_flop {net} {
    foreach iterm [link_loads $net] {
        if {[[$iterm getMTerm] getName] eq "SI"} { return [$iterm getInst] }
    }
    return ""
}

set chains 0
set chain_errors {}
set stitched 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
    set gate ""
    foreach iterm [link_loads [$bterm getNet]] { set gate [$iterm getInst] }
    if {$gate eq "" || [$gate findITerm Y] eq "NULL"} continue
    set flop [next_scan_flop [[$gate findITerm Y] getNet]]
    if {$flop eq ""} continue
    incr stitched
    set roots {}
    set length 0
    while {$flop ne "" && $length < 100000} {
        incr length
        if {[clock_root $flop] ni $roots} { lappend roots [clock_root $flop] }
        set net [[$flop findITerm QN] getNet]
        set flop [next_scan_flop $net]
    }
    set reaches_out 0
    foreach iterm [link_loads $net] {
        set output [[$iterm getInst] findITerm Y]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
        if {[reaches_port [$output getNet] "scan_out*"]} { set reaches_out 1 }
    }
    if {$reaches_out && [llength $roots] == 1} {
        incr chains
    } else {
        lappend chain_errors "chain $index: $length flops, trees $roots, reaches scan_out $reaches_out"
    }
}
if {$stitched == 0} {
    verdict scan 1 "chains not stitched yet"
} else {
    verdict scan [expr {$chains == $scan_chains && [llength $chain_errors] == 0}] \
        "$chains of $scan_chains chains whole and within one tree [join [lrange $chain_errors 0 3] {; }]"
}

puts "floorplan_check: $failures failed"
exit [expr {$failures > 0}]
