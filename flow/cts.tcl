# ------------------------------------------------------------------------------
# cts.tcl   Clock trunk, H-tree, leaf trees and post-tree repair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/5_place.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
set_routing_layers -signal $signal_layers -clock $trunk_layers

# ------------------------------------------------------------------------------
# Clock roots
# ------------------------------------------------------------------------------

proc mux_cell {mux} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "u_clocks.$mux.*" [$inst getName]] && [string match AO22* [[$inst getMaster] getName]]} {
            return $inst
        }
    }
    error "cts: no AND-OR cell in u_clocks.$mux"
}

proc clock_pins {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { lappend pins $iterm }
    }
    return $pins
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

set core_mux [mux_cell u_mux_core]
set div2_mux [mux_cell u_mux_div2]
set div4_mux [mux_cell u_mux_div4]
# The muxes are SLVT, since their delay counts in every insertion.
foreach mux [list $core_mux $div2_mux $div4_mux] {
    $mux swapMaster [$db findMaster $clock_mux_cell]
}
set core_root [[$core_mux findITerm Y] getNet]
set div2_root [[$div2_mux findITerm Y] getNet]
set div4_root [[$div4_mux findITerm Y] getNet]

# Divider registers drive the functional input of their mux through an
# inverter, since the flops have only QN.
set dividers {}
foreach mux [list $div2_mux $div4_mux] {
    set driver [driver_of [[$mux findITerm A1] getNet]]
    while {$driver ne "" && ![[$driver getMaster] isSequential]} {
        set driver [driver_of [[$driver findITerm A] getNet]]
    }
    lappend dividers $driver
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {round($value * $::dbu)} }

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_w  [um [$core dx]]

# The crossing band lies between the top of the lookup macros and the foot
# of the latency-buffer row.
set band_low  0.0
set band_high 1e9
set srams {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend srams $inst
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $buffer_macro && [clock_root $inst] eq $buffer_clock} {
        set band_high [expr {min($band_high, [um [$box yMin]])}]
    } else {
        set band_low [expr {max($band_low, [um [$box yMax]])}]
    }
}
set band_y [expr {($band_low + $band_high) / 2}]
set band_x [expr {$core_x0 + $core_w / 2}]
puts [format "cts: crossing band %.2f to %.2f um, trunk end at %.2f %.2f" $band_low $band_high $band_x $band_y]

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# The SRAMs are taken off the trees here and hung back on the register tree
# once it is built, so that the tree builder makes no macro tree for them.
set sram_clocks [dict create]
foreach inst $srams {
    dict set sram_clocks [$inst getName] [list $inst [clock_root $inst]]
    foreach pin [clock_pins $inst] { $pin disconnect }
}

# ------------------------------------------------------------------------------
# Trunk and H-tree cells
# ------------------------------------------------------------------------------

set row_height 0.27
set site_width 0.054

proc place_cell {master name x y} {
    set cell [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    $cell setLocation [dbu $x] [dbu $y]
    $cell setPlacementStatus PLACED
    return $cell
}

proc move_cell {inst x y} {
    set x [expr {$::core_x0 + round(($x - $::core_x0) / $::site_width) * $::site_width}]
    set y [expr {$::core_y0 + round(($y - $::core_y0) / $::row_height) * $::row_height}]
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus PLACED
}

# Buffer at (x, y) driven from net, driving a new net of the given name.
set tree_cells {}
proc tree_buffer {master name net x y} {
    set cell [place_cell $master ${name}_buf $x $y]
    [$cell findITerm A] connect $net
    set out [odb::dbNet_create [ord::get_db_block] $name]
    $out setSigType CLOCK
    [$cell findITerm Y] connect $out
    lappend ::tree_cells $cell
    return $out
}

# Entry buffer beside the mux at the corner, and the trunk to the band.
lassign [$core_mux getLocation] mux_x mux_y
set trunk [tree_buffer $trunk_buffer clk_core_trunk $core_root [um $mux_x] [um $mux_y]]

set ndr_layers [string map {- :} $trunk_layers]
create_ndr -name clock_trunk -width [list $ndr_layers $trunk_width] -spacing [list $ndr_layers $trunk_spacing]

# H-tree: the trunk end drives the four taps at the ends of an H whose bar
# runs along the band, so every tap lies the same length of wire from it.
# The uprights stay inside the band, clear of the macro rows. Each half of
# the bar has a root buffer of its own at the trunk end, since one buffer
# driving all four arms took 70 ps.
set arm  [expr {$core_w / 4}]
set rise [expr {0.35 * ($band_high - $band_low)}]
set taps {}
set trunk_nets {clk_core_trunk}
foreach side {0 1} {
    set hroot [tree_buffer $trunk_buffer clk_core_hroot_$side $trunk $band_x $band_y]
    lappend trunk_nets [$hroot getName]
    set x [expr {$band_x + ($side ? $arm : -$arm)}]
    foreach level {0 1} {
        set y [expr {$band_y + ($level ? $rise : -$rise)}]
        lappend taps [list [tree_buffer $htree_buffer clk_core_tap_${side}_$level $hroot $x $y] $x $y]
    }
}

# ------------------------------------------------------------------------------
# Clock gate copies
# ------------------------------------------------------------------------------

# The tree builder pads every free branch to the depth of the deepest gated
# one, and a gate whose registers spread over the die has a deep tree of its
# own. Each gate is therefore copied beside every group of its registers,
# with the copies on its enable and test enable, so that a gated branch is
# one gate and one short net deeper than a free one. Groups are cut at the
# median of their longer side until they are small and compact: strips of
# sixteen learn-record registers ran 100 um tall, and a gate driving one
# alone reached 124 ps of slew (run pd-13a).
proc place_groups {sinks size reach} {
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= 1 || ([llength $sinks] <= $size && $width + $height <= $reach)} {
        return [list $sinks]
    }
    set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $sinks]
    set half [expr {[llength $sorted] / 2}]
    concat [place_groups [lrange $sorted 0 [expr {$half - 1}]] $size $reach] \
           [place_groups [lrange $sorted $half end] $size $reach]
}

set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
    $gate swapMaster [$db findMaster $gate_cell]
    set gated [[$gate findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set sinks {}
    foreach iterm [$gated getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm [um $x] [um $y]]
    }
    if {[llength $sinks] == 0} continue
    set index 0
    foreach group [place_groups $sinks $gate_group_size $gate_group_reach] {
        set x [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 1 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap sink $group { lindex $sink 2 }]] / [llength $group]}]
        if {$index == 0} {
            move_cell $gate $x $y
        } else {
            set copy [place_cell $gate_cell [$gate getName]_copy$index $x $y]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block [$gate getName]_copy${index}_clk]
            [$copy findITerm GCLK] connect $net
            foreach sink $group {
                set iterm [lindex $sink 0]
                $iterm disconnect
                $iterm connect $net
            }
            incr copies
        }
        incr index
    }
}
puts "cts: [llength $gates] clock gates, $copies copies"

# ------------------------------------------------------------------------------
# Sinks to taps
# ------------------------------------------------------------------------------

# The dividers stay at the corner on the mux output, ahead of the trunk,
# so the divided clocks leave about one divider delay after clk_core. That
# delay is taken off the divided trees, so the dividers and their muxes are
# SLVT: each divider becomes a flop with a true output that drives its mux
# alone, and an inverter beside it gives the divider logic its complement.
set early_cells {}
foreach divider $dividers mux [list $div2_mux $div4_mux] {
    set name       [$divider getName]
    set data_in    [[$divider findITerm D] getNet]
    set clock_in   [[$divider findITerm CLK] getNet]
    set complement [[$divider findITerm QN] getNet]
    odb::dbInst_destroy $divider
    set divider [place_cell $divider_flop $name [um $mux_x] [expr {[um $mux_y] - 2 * $row_height}]]
    [$divider findITerm D] connect $data_in
    [$divider findITerm CLK] connect $clock_in
    lappend early_cells $divider

    move_cell $mux [um $mux_x] [expr {[um $mux_y] - 4 * $row_height}]
    set output [odb::dbNet_create $block [$mux getName]_clock]
    $output setSigType CLOCK
    [$divider findITerm Q] connect $output
    set pin [$mux findITerm A1]
    set old_input [$pin getNet]
    $pin disconnect
    $pin connect $output

    # The inverter that synthesis put between QN and the mux now drives
    # nothing.
    if {$old_input ne $complement && [llength [$old_input getITerms]] == 1} {
        set stale [driver_of $old_input]
        if {$stale ne "" && [string match INV* [[$stale getMaster] getName]]} {
            odb::dbInst_destroy $stale
            odb::dbNet_destroy $old_input
        }
    }

    set inverter [place_cell $divider_inverter ${name}_data_inv [um $mux_x] [expr {[um $mux_y] - 2 * $row_height}]]
    [$inverter findITerm A] connect $output
    [$inverter findITerm Y] connect $complement
}

# In shift the divided trees take scan_clk straight through their muxes,
# about one divider and mux earlier against clk_core than in func, so the
# repair padded every path between the trees. A buffer chain in the scan
# leg of both muxes gives back that delay.
set scan_leg [[$div2_mux findITerm B1] getNet]
set leg_x [um $mux_x]
set leg_y [expr {[um $mux_y] - 6 * $row_height}]
for {set index 0} {$index < $scan_leg_buffers} {incr index} {
    set cell [place_cell $scan_leg_buffer clk_scan_leg_delay$index $leg_x $leg_y]
    [$cell findITerm A] connect $scan_leg
    set scan_leg [odb::dbNet_create $block clk_scan_leg$index]
    $scan_leg setSigType CLOCK
    [$cell findITerm Y] connect $scan_leg
    lappend tree_cells $cell
}
foreach mux [list $div2_mux $div4_mux] {
    set pin [$mux findITerm B1]
    $pin disconnect
    $pin connect $scan_leg
}

# Each divided clock runs on a trunk of its own to the middle of its
# registers, which lie in the macro channels, so that its tree starts near
# them and stays shallow. A trunk longer than trunk_reach gets a repeater
# halfway, since its wire delay grows with the square of its length. The
# trunk's last net is the root of the tree builder, whose first buffer
# lands at the middle of the registers: a buffer of its own there put two
# buffers in series, 30 ps on every divided register (run pd-13b). That
# net gets the trunk's rule once the tree is built.
set div_drivers [dict create]
set div_trunks {}
foreach name {clk_div2 clk_div4} root_var {div2_root div4_root} {
    set root [set $root_var]
    set loads [lmap iterm [$root getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }]
    set xs [lmap iterm $loads { um [lindex [[$iterm getInst] getLocation] 0] }]
    set ys [lmap iterm $loads { um [lindex [[$iterm getInst] getLocation] 1] }]
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set driver_box [[driver_of $root] getBBox]
    set entry_x [um [$driver_box xMin]]
    set entry_y [um [$driver_box yMin]]
    set net [tree_buffer $trunk_buffer ${name}_trunk $root $entry_x $entry_y]
    set driver ${name}_trunk_buf
    if {abs($x - $entry_x) + abs($y - $entry_y) > $trunk_reach} {
        lappend trunk_nets [$net getName]
        set net [tree_buffer $trunk_buffer ${name}_repeat $net [expr {($x + $entry_x) / 2}] [expr {($y + $entry_y) / 2}]]
        set driver ${name}_repeat_buf
    }
    puts [format "cts: %s trunk to %.1f %.1f" $name $x $y]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    dict set div_drivers $name $driver
    lappend div_trunks [$net getName]
    set $root_var $net
}
foreach net $trunk_nets {
    assign_ndr -ndr clock_trunk -net $net
}

# Every other sink of clk_core goes to a tap nearby, with no tap taking
# over a tenth more than its share, so that the leaf trees come out about
# as deep. Sinks with the most to lose choose first.
set sinks {}
foreach iterm [$core_root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [lsearch -exact [concat $tree_cells $early_cells] $inst] >= 0} continue
    lassign [$inst getLocation] x y
    set distances [lmap tap $taps {
        lassign $tap net tx ty
        expr {abs([um $x] - $tx) + abs([um $y] - $ty)}
    }]
    set order [lsort -real -indices $distances]
    set regret [expr {[lindex $distances [lindex $order 1]] - [lindex $distances [lindex $order 0]]}]
    lappend sinks [list $iterm $order $regret]
}
set capacity [expr {int(ceil(1.1 * [llength $sinks] / [llength $taps]))}]
set counts [lrepeat [llength $taps] 0]
foreach sink [lsort -real -decreasing -index 2 $sinks] {
    lassign $sink iterm order
    foreach index $order {
        if {[lindex $counts $index] < $capacity} break
    }
    lset counts $index [expr {[lindex $counts $index] + 1}]
    $iterm disconnect
    $iterm connect [lindex $taps $index 0]
}
puts "cts: sinks by tap $counts"

detailed_placement
foreach cell $tree_cells { $cell setPlacementStatus FIRM }
set_dont_touch [lmap cell $tree_cells { $cell getName }]
set_dont_touch $trunk_nets

# ------------------------------------------------------------------------------
# Leaf trees
# ------------------------------------------------------------------------------

# The tree builder works below the taps and the divided roots. Nets behind
# clock gates get a tree only when listed, so every gated net is named.
proc gated_nets {net {depth 0}} {
    set nets {}
    if {$depth > 4} { return $nets }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match ICG* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        lappend nets [$gated getName] {*}[gated_nets $gated [expr {$depth + 1}]]
    }
    return $nets
}

# A gate copy beside a compact group of at most gate_group_size registers
# drives them directly. A tree of its own there is one buffer, which put about
# 20 ps on every gated register (run pd-12).
proc direct_net {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        if {![[[$iterm getInst] getMaster] isSequential]} { return 0 }
        lassign [[$iterm getInst] getLocation] x y
        lappend xs [um $x]
        lappend ys [um $y]
    }
    if {[llength $xs] == 0 || [llength $xs] > $::gate_group_size} { return 0 }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    expr {$span <= $::gate_group_reach}
}

set gated {}
set direct 0
set roots {}
foreach root [concat [lmap tap $taps { lindex $tap 0 }] [list $div2_root $div4_root]] {
    lappend roots [$root getName]
    foreach name [gated_nets $root] {
        if {[direct_net [$block findNet $name]]} { incr direct; continue }
        lappend gated $name
    }
}
puts "cts: [llength $taps] taps, [llength $gated] gated nets with a tree, $direct driven by their gate"

# Trees behind the clock gates come first. The second pass counts their
# latency when it balances the taps and divided roots above them.
estimate_parasitics -placement
if {[llength $gated] > 0} {
    clock_tree_synthesis -clk_nets $gated -buf_list $clock_buffers -root_buf $htree_buffer \
        -max_skew $tree_skew -apply_ndr none -max_slew $leaf_slew -sink_clustering_size $leaf_fanout
}
clock_tree_synthesis -clk_nets $roots -buf_list $clock_buffers -root_buf $htree_buffer \
    -max_skew $tree_skew -apply_ndr none -max_slew $leaf_slew -sink_clustering_size $leaf_fanout

# The divided trunks take their rule before the taps are read: without it
# the estimate priced each at the least width, 35 ps late (run pd-13d).
foreach net $div_trunks {
    assign_ndr -ndr clock_trunk -net $net
}

# ------------------------------------------------------------------------------
# SRAMs on the register tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement

proc net_root {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[regexp {u_clocks.(u_mux_[a-z0-9]+)} [$driver getName] -> mux]} { return $mux }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|ICG)} $master]} { return "" }
        set net [[$driver findITerm [expr {[string match ICG* $master] ? "CLK" : "A"}]] getNet]
    }
    return ""
}

# ------------------------------------------------------------------------------
# Tap balance
# ------------------------------------------------------------------------------

# The taps carry unequal loads, so their trees come out unequally deep. A
# tap whose registers arrive early gets buffers behind it, one a round,
# until it lies within tap_tolerance of the latest. The clk_div4 tree is
# short and is held back the same way, to halfway between clk_core and
# clk_div2, since its registers exchange data with both.
proc tree_clock_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[regexp {^(BUF|INV|ICG)} [$master getName]]} {
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend pins {*}[tree_clock_pins [$out getNet]]
                }
            }
        } elseif {[$master isSequential]} {
            lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $pins
}

proc mean_of {pins} {
    set arrivals [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}

proc latest_of {pins} {
    tcl::mathfunc::max 0.0 {*}[lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
}

proc driven_net {name} {
    [[[ord::get_db_block] findInst $name] findITerm Y] getNet
}

set tap_drivers [lmap tap $taps { string cat [[lindex $tap 0] getName] _buf }]
set tap_pins [dict create]
set div2_driver [dict get $div_drivers clk_div2]
set div4_driver [dict get $div_drivers clk_div4]
foreach driver [concat $tap_drivers $div2_driver $div4_driver] {
    dict set tap_pins $driver [tree_clock_pins [driven_net $driver]]
}
# Readings come from legal places: the tree builder's buffers overlap the
# rows until legalized, and before that the taps read 30 to 45 ps early,
# by a different amount for each (run pd-13b).
proc tap_readings {tap_pins} {
    detailed_placement
    estimate_parasitics -placement
    set readings [dict create]
    dict for {driver pins} $tap_pins {
        dict set readings $driver [list [mean_of $pins] [latest_of $pins]]
    }
    return $readings
}

# Targets are fixed from the first reading, so that taps do not chase one
# another up by a buffer delay each round. No tap is held back so far that
# its latest register passes the latest clk_core register of that reading,
# which sets the insertion.
set readings [tap_readings $tap_pins]
set means [dict map {driver reading} $readings { lindex $reading 0 }]
set latest [tcl::mathfunc::max {*}[lmap driver $tap_drivers { dict get $means $driver }]]
set ceiling [tcl::mathfunc::max {*}[lmap driver $tap_drivers { lindex [dict get $readings $driver] 1 }]]
# clk_div2 comes later than the clk_core taps by its divider and mux, and
# registers of the two exchange data: a tap is held back until it lies
# within core_div2_gap of clk_div2 as well, even past that ceiling, since
# skew between the clocks binds before clk_core insertion does.
set div2_floor [expr {[dict get $means $div2_driver] - $core_div2_gap}]
set by_div2 [expr {$div2_floor > $latest - $tap_tolerance}]
set core_target [expr {max($latest - $tap_tolerance, $div2_floor)}]
set targets [dict create]
foreach driver $tap_drivers {
    dict set targets $driver $core_target
}
dict set targets $div4_driver [expr {($core_target + $tap_tolerance + [dict get $means $div2_driver]) / 2 - $tap_tolerance}]
for {set round 0} {$round < 8} {incr round} {
    puts "cts: taps at [lmap driver $tap_drivers { format %.1f [dict get $means $driver] }],\
        clk_div2 at [format %.1f [dict get $means $div2_driver]],\
        clk_div4 at [format %.1f [dict get $means $div4_driver]] ps"
    set late 0
    dict for {driver target} $targets {
        if {[dict get $means $driver] >= $target} continue
        if {$driver in $tap_drivers && !$by_div2 && [lindex [dict get $readings $driver] 1] + 2 * $tap_tolerance > $ceiling} continue
        set name [string range $driver 0 end-4]
        unset_dont_touch $driver
        insert_buffer -net [[driven_net $driver] getName] -buffer_cell $tap_delay_buffer \
            -buffer_name ${name}_delay$round -net_name ${name}_late$round
        set_dont_touch $driver
        incr late
    }
    if {$late == 0} break
    set readings [tap_readings $tap_pins]
    set means [dict map {driver reading} $readings { lindex $reading 0 }]
}
set_dont_touch $div_trunks
detailed_placement
estimate_parasitics -placement

# Mean late arrival at the flops of a clock, slow corner.
proc mean_arrival {clock} {
    set arrivals [lmap pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        get_property $pin arrival_max_rise
    }]
    expr {[tcl::mathop::+ 0.0 {*}$arrivals] / max(1, [llength $arrivals])}
}

# Each SRAM clock pin hangs, through its own buffer, on the tree net of its
# clock whose driver is near and reaches it about sram_lead before the flops.
set targets [dict create]
foreach {root clock} {u_mux_core clk_core u_mux_div2 clk_div2 u_mux_div4 clk_div4} {
    dict set targets $root [expr {[mean_arrival $clock] - $sram_lead}]
    puts [format "cts: %s flops at %.1f ps on average" $clock [expr {[dict get $targets $root] + $sram_lead}]]
}
set candidates {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net isDoNotTouch]} continue
    set root [net_root $net]
    if {$root eq ""} continue
    lappend candidates [list $inst $root [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
}
dict for {name entry} $sram_clocks {
    lassign $entry sram root
    set pins [clock_pins $sram]
    set box [[lindex $pins 0] getBBox]
    set px [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set py [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set target [dict get $targets $root]
    set best ""
    set best_cost 1e12
    foreach candidate $candidates {
        lassign $candidate driver driver_root arrival
        if {$driver_root ne $root} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs([um $dx] - $px) + abs([um $dy] - $py)}]
        # Wire to the SRAM's own buffer adds about a picosecond for each um.
        set cost [expr {abs($arrival + $sram_buffer_delay + $distance - $target) + 0.2 * $distance}]
        if {$cost < $best_cost} { set best $driver; set best_cost $cost }
    }
    set clock_name [string map {. _ [ _ ] _ \\ {}} $name]_clk
    set cell [place_cell $sram_buffer ${clock_name}_buf $px $py]
    [$cell findITerm A] connect [[$best findITerm Y] getNet]
    set net [odb::dbNet_create $block $clock_name]
    [$cell findITerm Y] connect $net
    foreach pin $pins { $pin connect $net }
}
detailed_placement

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency

# Hold is repaired afterwards, one corner a session.
repair_timing -setup
detailed_placement
check_placement -verbose

global_connect

# ------------------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
foreach corner {slow fast} {
    report_checks -path_delay min_max -corner $corner -format end -group_path_count 3
}
report_design_area

write_db $build_dir/6_tree.odb
