# ------------------------------------------------------------------------------
# place.tcl   Global placement, scan stitching, legalization and repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/3_pdn.odb

set block [ord::get_db_block]

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

# The placer's own repair passes run on a rough placement and kept 4,401 of
# release 1.1's 6,034 setup repair cells, so it leaves the netlist alone and
# repair starts from the legal placement.
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# AND with scan_mode, placed beside the instance it serves, so that scan_in
# and scan_out carry nothing in func.
proc scan_gate {name input output near} {
    set master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
    set gate [odb::dbInst_create [ord::get_db_block] $master $name]
    [$gate findITerm A] connect $input
    [$gate findITerm B] connect [port_net scan_mode]
    [$gate findITerm Y] connect $output
    set box [$near getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    return $gate
}

# Flops by clock tree, each list in columns 10 um wide, serpentine in y.
set domains [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend domains [clock_root $inst] $inst
}
set total [tcl::mathop::+ {*}[lmap {root insts} $domains { llength $insts }]]
set chains_left $scan_chains
set domain_chains [dict create]
foreach {root insts} [lsort -stride 2 -index 0 $domains] {
    set share [expr {max(1, round(double($scan_chains) * [llength $insts] / $total))}]
    dict set domain_chains $root $share
}
set excess [expr {[tcl::mathop::+ {*}[dict values $domain_chains]] - $scan_chains}]
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $domain_chains] 0]
dict incr domain_chains $largest [expr {-$excess}]

set dbu [$block getDbUnitsPerMicron]
set column_width [expr {10 * $dbu}]
set chain 0
dict for {root count} $domain_chains {
    set ordered {}
    foreach inst [dict get $domains $root] {
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        lappend ordered [list $column [expr {$column % 2 ? -$y : $y}] $inst]
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ordered]] { lindex $entry 2 }]

    set length [expr {int(ceil(double([llength $ordered]) / $count))}]
    for {set part 0} {$part < $count} {incr part} {
        set flops [lrange $ordered [expr {$part * $length}] [expr {($part + 1) * $length - 1}]]

        # A chain never ends on a flop fed straight from a port, which is a
        # synchronizer's first stage.
        set last [lindex $flops end]
        if {[llength $flops] > 1 && [[[$last findITerm D] getNet] getBTerms] ne ""} {
            set flops [lreplace $flops end-1 end $last [lindex $flops end-1]]
        }

        set link [odb::dbNet_create $block scan_link_${chain}_head]
        scan_gate scan_in_gate_$chain [port_net "scan_in\[$chain\]"] $link [lindex $flops 0]
        foreach flop $flops {
            [$flop findITerm SI] connect $link
            set link [net_of [$flop findITerm QN] scan_link_${chain}_[$flop getId]]
        }

        set out_net [port_net "scan_out\[$chain\]"]
        foreach iterm [$out_net getITerms] {
            set tie [$iterm getInst]
            $iterm disconnect
            if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
        }
        scan_gate scan_out_gate_$chain $link $out_net [lindex $flops end]
        puts "scan: chain $chain on $root, [llength $flops] flops"
        incr chain
    }
}

global_connect

write_db $build_dir/4_global.odb
write_def $build_dir/4_global.def
write_verilog $build_dir/4_global.v
if {[info exists ::env(PLACE_STOP)] && $::env(PLACE_STOP) eq "global"} { exit }

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

buffer_ports -inputs -outputs

# buffer_ports passes over clock inputs, inputs under case analysis and
# outputs that are constant in func (scan_out), so these get theirs one by
# one. The clock inputs get a strong SLVT buffer, since its delay counts in
# the insertion of every clock.
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ni {INPUT OUTPUT} || $net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    set loads [lmap iterm [$net getITerms] { [[$iterm getInst] getMaster] getName }]
    if {[llength $loads] == 0 || [llength [lsearch -all -not -glob $loads BUF*]] == 0} continue
    set name [string map {[ _ ] _} [$bterm getName]]
    set cell [expr {$name in $clock_ports ? $clock_port_buffer : $port_buffer}]
    insert_buffer -net [$net getName] -buffer_cell $cell \
        -buffer_name ${name}_port_buf -net_name ${name}_port
}

# scan_mode is constant in both modes, so repair may leave its net alone,
# though it runs from the corner to the scan gates along the south edge.
# The gates get it through buffers of their own, one for each group of
# eight placed among them.
set scan_gates {}
foreach inst [$block getInsts] {
    if {[string match scan_*_gate_* [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend scan_gates [list [$inst getName] $x $y]
    }
}
set scan_gates [lsort -integer -index 1 $scan_gates]
set dbu [$block getDbUnitsPerMicron]
for {set first 0} {$first < [llength $scan_gates]} {incr first 8} {
    set group [lrange $scan_gates $first [expr {$first + 7}]]
    set x [expr {double([tcl::mathop::+ {*}[lmap gate $group { lindex $gate 1 }]]) / [llength $group] / $dbu}]
    set y [expr {double([tcl::mathop::+ {*}[lmap gate $group { lindex $gate 2 }]]) / [llength $group] / $dbu}]
    set index [expr {$first / 8}]
    insert_buffer -buffer_cell $port_buffer -load_pins [lmap gate $group { string cat [lindex $gate 0] /B }] \
        -location [list $x $y] -buffer_name scan_mode_south$index -net_name scan_mode_south${index}_net
}

# ------------------------------------------------------------------------------
# scan_en tree
# ------------------------------------------------------------------------------

# scan_en is held constant in both sign-off modes and needs slew and load
# alone, but reaches every scan flop and every clock gate's test enable.
# Its loads are cut into compact groups, each driven by a buffer at its
# centre, and the buffers into groups again, level by level. The top buffers
# hang on a chain of repeaters that starts at the port buffer and visits
# them nearest first, no two repeaters further apart than scan_tree_step:
# one buffer at the centre of them all drove 464 ps of slew over the
# estimate's resistive wires. The tree is held, so that repair leaves it,
# and the tree step hangs the test enables of the gate copies on its leaves.
# SRAM gates count at their macro pins, where the tree step places them.
proc um {value} { expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]} }

set core    [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set macros  [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]

# A point over a macro or its halo moves to the nearest free side of it, so
# that legalization does not carry the buffer tens of microns away.
proc clear_of_macros {x y} {
    set margin [expr {$::macro_halo + 1.0}]
    foreach inst $::macros {
        set box [$inst getBBox]
        set x0 [expr {[um [$box xMin]] - $margin}]
        set x1 [expr {[um [$box xMax]] + $margin}]
        set y0 [expr {[um [$box yMin]] - $margin}]
        set y1 [expr {[um [$box yMax]] + $margin}]
        if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
        set moves [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                        [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
        foreach move [lsort -real -index 0 $moves] {
            lassign $move -> mx my
            if {$mx > $::core_x0 && $mx < $::core_x1 && $my > $::core_y0 && $my < $::core_y1} {
                set x $mx
                set y $my
                break
            }
        }
    }
    list $x $y
}

proc tree_buffer {master name x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    return $cell
}

set scan_en_port_buffer [[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst]
set scan_en_net [[$scan_en_port_buffer findITerm Y] getNet]
$scan_en_port_buffer swapMaster [[ord::get_db] findMaster $scan_tree_root_buffer]
set sinks {}
foreach iterm [$scan_en_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    lassign [$inst getLocation] x y
    set x [um $x]
    set y [um $y]
    if {[string match ICG* [[$inst getMaster] getName]]} {
        foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
            if {![[[$load getInst] getMaster] isBlock]} continue
            set box [$load getBBox]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    lappend sinks [list $iterm $x $y]
}
set scan_tree_cells [list $scan_en_port_buffer]
set scan_tree_nets [list $scan_en_net]
set level 0
foreach {size reach master} [concat {*}$scan_tree_levels] {
    set next {}
    set index 0
    foreach group [place_groups $sinks $size $reach] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        set name planned_scan_en_${level}_$index
        set cell [tree_buffer $master $name {*}[clear_of_macros $x $y]]
        set net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm Y] connect $net
        foreach sink $group {
            set iterm [lindex $sink 0]
            $iterm disconnect
            $iterm connect $net
        }
        [$cell findITerm A] connect $scan_en_net
        lappend scan_tree_cells $cell
        lappend scan_tree_nets $net
        lappend next [list [$cell findITerm A] $x $y]
        incr index
    }
    puts "place: scan_en level $level, [llength $sinks] loads in [llength $next] groups of $master"
    set sinks $next
    incr level
}

lassign [$scan_en_port_buffer getLocation] x y
set here [list [um $x] [um $y]]
set driver_net $scan_en_net
set repeaters 0
set chain_length 0.0
while {[llength $sinks]} {
    lassign $here hx hy
    set distances [lmap sink $sinks { expr {abs([lindex $sink 1] - $hx) + abs([lindex $sink 2] - $hy)} }]
    set nearest [lindex [lsort -real -indices $distances] 0]
    lassign [lindex $sinks $nearest] iterm tx ty
    set sinks [lreplace $sinks $nearest $nearest]
    set distance [lindex $distances $nearest]
    set chain_length [expr {$chain_length + $distance}]
    set hops [expr {max(1, int(ceil($distance / $scan_tree_step)))}]
    for {set hop 1} {$hop <= $hops} {incr hop} {
        set along [expr {double($hop) / $hops}]
        set name planned_scan_en_trunk_$repeaters
        set cell [tree_buffer $scan_tree_repeater $name {*}[clear_of_macros \
            [expr {$hx + ($tx - $hx) * $along}] [expr {$hy + ($ty - $hy) * $along}]]]
        [$cell findITerm A] connect $driver_net
        set driver_net [odb::dbNet_create $block ${name}_net]
        [$cell findITerm Y] connect $driver_net
        lappend scan_tree_cells $cell
        lappend scan_tree_nets $driver_net
        incr repeaters
    }
    $iterm disconnect
    $iterm connect $driver_net
    set here [list $tx $ty]
}
puts [format "place: scan_en tree of %d buffers, %d of them repeaters over %.0f um from the port buffer" \
    [expr {[llength $scan_tree_cells] - 1}] $repeaters $chain_length]
set_dont_touch [lmap cell $scan_tree_cells { $cell getName }]
set_dont_touch [lmap net $scan_tree_nets { $net getName }]

# ------------------------------------------------------------------------------
# Legalization and repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
detailed_placement

estimate_parasitics -placement
if {[info exists setup_repair_failing_only] && $setup_repair_failing_only} {
    repair_setup_failing_only
} else {
    repair_timing -setup
}
repair_timing -hold -hold_margin $hold_margin
detailed_placement
optimize_mirroring
check_placement -verbose

global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# ------------------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
}
report_design_area

write_db $build_dir/5_place.odb
write_def $build_dir/5_place.def
write_verilog $build_dir/5_place.v
