# ------------------------------------------------------------------------------
# route.tcl   Global and detailed routing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set ::clock_tree_built 1
load_stage $build_dir/6_cts.odb

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ------------------------------------------------------------------------------
# Register-file pin edges
# ------------------------------------------------------------------------------

# The meter register files' M4 pins touch the ends of their own M4 supply
# stripes. A via from M5 inside such a pin broke corner spacing against the
# stripe end at 163 pins (run pd-14b), where a short M4 exit to a via off
# the pin routed clean. M5 is therefore closed over the pin column.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set m5    [[[ord::get_db] getTech] findLayer M5]
set pin_clearance [expr {round(0.036 * $dbu)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $planar_pin_macros} continue
    set x0 1e12
    set x1 -1e12
    set y0 1e12
    set y1 -1e12
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
        set box [$iterm getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    odb::dbObstruction_create $block $m5 [expr {int($x0) - $pin_clearance}] [expr {int($y0) - $pin_clearance}] \
        [expr {int($x1) + $pin_clearance}] [expr {int($y1) + $pin_clearance}]
    puts "route: M5 closed over the pins of [$inst getName]"
}

# ------------------------------------------------------------------------------
# Tie cells at macro pins
# ------------------------------------------------------------------------------

# Repair at placement gives every constant pin a tie cell of its own (874 in
# rel-1.0, 845 of them at macro pins: write masks and unused data bits of
# the register files). Constant pins of one value on one macro instead
# share a tie cell in groups of tie_group_size neighbouring pins, placed
# beside the group on the macro's pin edge, and these nets are kept whole.
# This is done after the tree and hold repair, so that placement and the
# tree are those of a layout without it; only the new cells move.
set dbu [$block getDbUnitsPerMicron]
set groups [dict create]
set old_ties {}
foreach tie [$block getInsts] {
    if {[[$tie getMaster] getType] ni {CORE_TIEHIGH CORE_TIELOW}} continue
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal] || ![[[$load getInst] getMaster] isBlock]} continue
            set box [$load getBBox]
            dict lappend groups [list [[$load getInst] getName] [[$tie getMaster] getName]] \
                [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box xMin] + [$box xMax]) / 2}] $load]
        }
    }
    lappend old_ties $tie
}
set tie_made 0
set tie_pins 0
set new_ties {}
dict for {key entries} $groups {
    lassign $key macro master_name
    set master [[ord::get_db] findMaster $master_name]
    set macro_box [[$block findInst $macro] getBBox]
    set entries [lsort -integer -index 0 $entries]
    for {set first 0} {$first < [llength $entries]} {incr first $tie_group_size} {
        set group [lrange $entries $first [expr {$first + $tie_group_size - 1}]]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        set gap [expr {round(($macro_halo + 1.0) * $dbu)}]
        if {$x - [$macro_box xMin] < [$macro_box xMax] - $x} {
            set x [expr {[$macro_box xMin] - $gap - [$master getWidth]}]
        } else {
            set x [expr {[$macro_box xMax] + $gap}]
        }
        set name tie_group$tie_made
        set cell [odb::dbInst_create $block $master $name]
        set net  [odb::dbNet_create $block ${name}_net]
        foreach iterm [$cell getITerms] { if {[$iterm isOutputSignal]} { $iterm connect $net } }
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $net
            incr tie_pins
        }
        $cell setLocation $x [expr {int($y)}]
        $cell setPlacementStatus PLACED
        set_dont_touch [get_nets ${name}_net]
        lappend new_ties $cell
        incr tie_made
    }
}
# Tie cells left with no load go, with their nets.
set removed 0
foreach tie $old_ties {
    set loads 0
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach load [$net getITerms] { if {[$load isInputSignal]} { incr loads } }
    }
    if {$loads == 0} {
        odb::dbInst_destroy $tie
        if {[$net getITerms] eq "" && [$net getBTerms] eq ""} { odb::dbNet_destroy $net }
        incr removed
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_ties && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
puts "route: $tie_pins constant macro pins on $tie_made shared tie cells, $removed tie cells removed"

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# Any overflow stops the run here, with the congestion map written for it.
global_route -congestion_report_file $build_dir/7_congestion.rpt
puts "route: global route has no overflow"

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew is repaired again on the routes, before setup. Hold is not repaired
# here: this session loads both corners, where a divided clock takes the
# slow latency up to its divider at the fast corner too, and the ends that
# it buffered read +9 to +11 ps without their buffers at sign-off (record
# pd-15 hold). The ECO repairs hold on the sign-off's parasitics. The nets
# of scan_mode are repaired too, with its case analysis lifted for the
# repair, since the timer gives a constant net no slew and the sign-off
# judges it: left alone, the scan_mode port buffer's net reached 0.40 ns of
# slew at the slow corner against 0.32 (run rel-1.3a).
global_route -start_incremental
unset_case_analysis [get_ports scan_mode]
if {[llength [info procs repair_design_case_ports]]} {
    repair_design_case_ports
} else {
    repair_design
}
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin $route_setup_margin
detailed_placement
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

set violations [detailed_route_clean $build_dir/7_route_drc.rpt]
puts "route: $violations violations after detailed route"

# ------------------------------------------------------------------------------
# Save
# ------------------------------------------------------------------------------

write_db $build_dir/7_route.odb
write_def $build_dir/7_route.def
