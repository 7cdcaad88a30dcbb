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

# Every SRAM clock pin is driven by a clock gate of its own. The gates are
# taken off the trees here and hung back on the register tree once it is
# built, each beside its pin, so that the tree builder makes no macro tree.
set sram_gates [dict create]
foreach inst $srams {
    set root [clock_root $inst]
    if {$root eq ""} { error "cts: no clock root for [$inst getName]" }
    foreach pin [clock_pins $inst] {
        set net [$pin getNet]
        set gate [expr {$net eq "NULL" ? "" : [driver_of $net]}]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
            error "cts: [$inst getName]/[[$pin getMTerm] getName] is not driven by a clock gate of its own"
        }
        $gate swapMaster [$db findMaster $sram_gate_cell]
        [$gate findITerm CLK] disconnect
        dict set sram_gates [$gate getName] [list $gate $pin $root]
    }
}
puts "cts: [dict size $sram_gates] SRAM clock gates"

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
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && ![dict exists $sram_gates [$inst getName]]} {
        lappend gates $inst
    }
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
                set net [[$gate findITerm $pin] getNet]
                set held [$net isDoNotTouch]
                $net setDoNotTouch 0
                [$copy findITerm $pin] connect $net
                $net setDoNotTouch $held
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
# scan_en leaves
# ------------------------------------------------------------------------------

# Each gate copy's test enable joins the nearest leaf of the scan_en tree
# that placement planned, since the copies come after it, and so does each
# gate that the copy step moved.
set leaves {}
foreach inst [$block getInsts] {
    if {[regexp {^planned_scan_en_0_[0-9]+$} [$inst getName]]} {
        lassign [$inst getLocation] x y
        lappend leaves [list [[$inst findITerm Y] getNet] [um $x] [um $y]]
    }
}
set joined 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [dict exists $sram_gates [$inst getName]]} continue
    lassign [$inst getLocation] x y
    set distances [lmap leaf $leaves { expr {abs([lindex $leaf 1] - [um $x]) + abs([lindex $leaf 2] - [um $y])} }]
    set leaf [lindex $leaves [lindex [lsort -real -indices $distances] 0] 0]
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $leaf} continue
    $net setDoNotTouch 0
    $pin disconnect
    $net setDoNotTouch 1
    $leaf setDoNotTouch 0
    $pin connect $leaf
    $leaf setDoNotTouch 1
    incr joined
}
puts "cts: $joined test enables of clock gates and their copies moved to the nearest of [llength $leaves] scan_en leaves"
set scan_tree_nets [list [[[[lindex [[[$block findBTerm scan_en] getNet] getITerms] 0] getInst] findITerm Y] getNet]]
foreach net [$block getNets] {
    if {[regexp {^planned_scan_en_} [$net getName]]} { lappend scan_tree_nets $net }
}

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
# more than its share of registers, so that the leaf trees come out about as
# deep (a tenth more put 3,210 registers on three taps and 2,144 on the
# fourth, and one tree a level deeper, run pd-16f). A gate copy weighs as the registers it drives: counted
# as one sink, the copies gave one tap 4,292 registers against 1,843 on
# another and a tree 30 ps later (run pd-16a). Sinks with the most to lose
# choose first.
set sinks {}
set total 0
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
    set weight 1
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set weight [expr {max(1, [llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1)}]
    }
    incr total $weight
    lappend sinks [list $iterm $order $regret $weight]
}
set capacity [expr {int(ceil($total / [llength $taps]))}]
set counts [lrepeat [llength $taps] 0]
foreach sink [lsort -real -decreasing -index 2 $sinks] {
    lassign $sink iterm order regret weight
    foreach index $order {
        if {[lindex $counts $index] + $weight <= $capacity} break
    }
    lset counts $index [expr {[lindex $counts $index] + $weight}]
    $iterm disconnect
    $iterm connect [lindex $taps $index 0]
}
puts "cts: registers by tap $counts"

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
    expr {$span <= $::gate_direct_reach}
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
        if {![string match BUF* [[$driver getMaster] getName]]} { return "" }
        set net [[$driver findITerm A] getNet]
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
        } elseif {[$master isSequential] && ![$master isBlock]} {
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

# The clock gates of each SRAM are placed at their pins and hang together,
# through the macro's feed buffer, on the tree net of its clock that reaches
# the pins about sram_lead_aim before the flops. Placed beside the tree driver
# instead, a gate took up to 159 ps over its wire to the pin (run pd-16k). A
# candidate net comes from the mux through buffers alone, so that no register
# gate lies ahead of a macro gate, and the read and write gates of a register
# file share one feed, so that their edges stay together. A net feeds at most
# sram_feeds_per_net macros.
set targets [dict create]
foreach {root clock} {u_mux_core clk_core u_mux_div2 clk_div2 u_mux_div4 clk_div4} {
    dict set targets $root [expr {[mean_arrival $clock] - $sram_lead_aim}]
    puts [format "cts: %s flops at %.1f ps on average" $clock [expr {[dict get $targets $root] + $sram_lead_aim}]]
}
# A derivative may aim each kind of macro apart (sram_lead_drift: a name
# pattern and the lead that its pins gained from this step's estimate to the
# final layout), so that the final leads, not the estimates, meet at
# sram_lead_final_aim. Without it every pin aims at sram_lead_aim.
proc macro_drift {macro} {
    if {![info exists ::sram_lead_drift]} { return "" }
    foreach {pattern drift} $::sram_lead_drift {
        if {[string match $pattern $macro]} { return $drift }
    }
    error "cts: macro $macro has no drift in sram_lead_drift"
}

proc macro_target {root macro} {
    set drift [macro_drift $macro]
    if {$drift eq ""} { return [dict get $::targets $root] }
    expr {[dict get $::targets $root] + $::sram_lead_aim - ($::sram_lead_final_aim - $drift)}
}

proc tree_candidates {} {
    set candidates {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || [string match *_clock_feed [$inst getName]]} continue
        set root [net_root $net]
        if {$root eq ""} continue
        lappend candidates [list $inst $root [get_property [get_pins [$inst getName]/Y] arrival_max_rise]]
    }
    return $candidates
}
set candidates [tree_candidates]

set macros [dict create]
dict for {name entry} $sram_gates {
    lassign $entry gate pin root
    dict lappend macros [[$pin getInst] getName] $gate $pin
    dict set macro_root [[$pin getInst] getName] $root
}

proc pin_centre {pin} {
    set box [$pin getBBox]
    list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each macro's gates hang on the tree net through a feed buffer of their
# own beside its driver, so that the net carries one short stub and its
# wire to the pins is the feed's: hung straight on the upper tree nets, the
# gates' wires delayed the flops after them by 6 to 19 ps (runs pd-16d to
# pd-16n). Trunk nets serve too, their rule unchanged.
proc connect_pin {iterm net} {
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm connect $net
    $net setDoNotTouch $held
}

proc disconnect_pin {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} return
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    $iterm disconnect
    $net setDoNotTouch $held
}

proc connect_gates {pairs driver} {
    set macro [[[lindex $pairs 1] getInst] getName]
    set feed [dict get $::feeds $macro]
    set input [$feed findITerm A]
    if {[$input getNet] ne "NULL"} {
        dict incr ::net_feeds [driver_of [$input getNet]] -1
        disconnect_pin $input
    }
    lassign [$driver getLocation] dx dy
    move_cell $feed [um $dx] [um $dy]
    connect_pin $input [[$driver findITerm Y] getNet]
    dict incr ::net_feeds $driver
}

# The nearest candidates by an estimate of the pins' arrival are each tried
# in turn and timed, and the gates stay on the one whose pins land nearest
# their target.
proc hang_gates {pairs root delay {tries 0}} {
    if {$tries == 0} { set tries $::sram_tries }
    set xs {}
    set ys {}
    foreach {gate pin} $pairs {
        lassign [pin_centre $pin] px py
        lappend xs $px
        lappend ys $py
    }
    set px [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set py [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set target [macro_target $root [[[lindex $pairs 1] getInst] getName]]
    set ranked {}
    foreach candidate $::candidates {
        lassign $candidate driver driver_root arrival
        if {$driver_root ne $root} continue
        set load [expr {[dict exists $::net_feeds $driver] ? [dict get $::net_feeds $driver] : 0}]
        if {$load >= $::sram_feeds_per_net} continue
        lassign [$driver getLocation] dx dy
        set distance [expr {abs([um $dx] - $px) + abs([um $dy] - $py)}]
        lappend ranked [list $driver [expr {abs($arrival + $delay + $::sram_wire_delay * $distance - $target) + 0.2 * $distance}]]
    }
    if {[llength $ranked] == 0} { error "cts: no tree net of $root for the gates at $px $py" }
    set macro [[[lindex $pairs 1] getInst] getName]
    set best ""
    set best_master $::sram_feed_buffer
    set best_error 1e12
    foreach entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$tries - 1}]] {
        set driver [lindex $entry 0]
        connect_gates $pairs $driver
        set_feed_master $macro $::sram_feed_buffer
        estimate_parasitics -placement
        lassign [pin_errors $pairs $target] error early
        if {$error < $best_error} { set best $driver; set best_master $::sram_feed_buffer; set best_error $error }
        if {!$early || ![info exists ::sram_feed_slow_buffers]} continue
        foreach master $::sram_feed_slow_buffers {
            set_feed_master $macro $master
            estimate_parasitics -placement
            lassign [pin_errors $pairs $target] error early
            if {$error < $best_error} { set best $driver; set best_master $master; set best_error $error }
            if {!$early} break
        }
        set_feed_master $macro $::sram_feed_buffer
    }
    connect_gates $pairs $best
    set_feed_master $macro $best_master
    return $best_error
}

# Worst distance of a macro's pins from their target, and whether they all
# land ahead of it.
proc pin_errors {pairs target} {
    set error 0.0
    set early 1
    foreach {gate pin} $pairs {
        set arrival [pin_arrival $pin]
        set error [expr {max($error, abs($arrival - $target))}]
        if {$arrival >= $target} { set early 0 }
    }
    list $error $early
}

# A derivative may give slower feed buffers (sram_feed_slow_buffers), tried
# on a net whose pins land ahead of their target: where a clock has only an
# early and a late net for its macros, a slower feed on the early one keeps
# a far macro's lead inside the window.
proc set_feed_master {macro master} {
    set feed [dict get $::feeds $macro]
    if {[[$feed getMaster] getName] ne $master} {
        $feed swapMaster [[ord::get_db] findMaster $master]
    }
}

proc pin_arrival {pin} {
    get_property [get_pins [[$pin getInst] getName]/[[$pin getMTerm] getName]] arrival_max_rise
}

set net_feeds [dict create]
set feeds [dict create]
dict for {macro pairs} $macros {
    set name [string map {. _ [ _ ] _ \\ {}} $macro]_clock_feed
    set feed [odb::dbInst_create $block [$db findMaster $sram_feed_buffer] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$feed findITerm Y] connect $net
    foreach {gate pin} $pairs {
        move_cell $gate {*}[pin_centre $pin]
        [$gate findITerm CLK] connect $net
    }
    dict set feeds $macro $feed
}
dict for {macro pairs} $macros {
    hang_gates $pairs [dict get $macro_root $macro] $sram_gate_delay
}
detailed_placement
estimate_parasitics -placement

# The feeds load the tree nets a little and move the flops after them: a
# macro whose pins land off their target, on flops and arrivals read again
# with every gate in place, is hung again with its feed's and gates' own
# delay, for up to sram_rounds rounds. A macro hung again tries more nets
# each time, so that the rounds end with every pin near its target.
set rehung 0
set hangs [dict create]
for {set round 0} {$round < $sram_rounds} {incr round} {
    foreach {root clock} {u_mux_core clk_core u_mux_div2 clk_div2 u_mux_div4 clk_div4} {
        dict set targets $root [expr {[mean_arrival $clock] - $sram_lead_aim}]
    }
    set candidates [tree_candidates]
    set moved 0
    dict for {macro pairs} $macros {
        set root [dict get $macro_root $macro]
        set errors {}
        set delays {}
        foreach {gate pin} $pairs {
            lappend errors [expr {abs([pin_arrival $pin] - [macro_target $root $macro])}]
            set feed [dict get $feeds $macro]
            lappend delays [expr {[pin_arrival $pin] - [get_property [get_pins [$feed getName]/A] arrival_max_rise]}]
        }
        if {[tcl::mathfunc::max {*}$errors] <= $sram_lead_tolerance} continue
        dict incr hangs $macro
        hang_gates $pairs $root [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}] \
            [expr {$sram_tries * (1 + [dict get $hangs $macro])}]
        incr moved
    }
    puts "cts: round $round, $moved macros hung again"
    incr rehung $moved
    if {$moved == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# The flops are read again. A pin outside the lead window stops the step,
# and one within sram_lead_tolerance of its edge is named. Where drifts are
# given, the window holds the lead that the pin is expected to reach.
set outside 0
set near_edge 0
set leads {}
foreach {root clock} {u_mux_core clk_core u_mux_div2 clk_div2 u_mux_div4 clk_div4} {
    dict set means $root [mean_arrival $clock]
    puts [format "cts: %s flops at %.1f ps on average with the SRAM gates hung" $clock [dict get $means $root]]
}
dict for {macro pairs} $macros {
    set root [dict get $macro_root $macro]
    foreach {gate pin} $pairs {
        set arrival [pin_arrival $pin]
        set lead [expr {[dict get $means $root] - $arrival}]
        set driver [[driver_of [[[dict get $feeds $macro] findITerm A] getNet]] getName]
        set line [format "cts: SRAM gate %s on %s at %.1f ps, pin %s/%s at %.1f ps, %.1f ps ahead" [$gate getName] $driver \
            [get_property [get_pins [$gate getName]/CLK] arrival_max_rise] $macro [[$pin getMTerm] getName] $arrival $lead]
        set drift [macro_drift $macro]
        if {$drift ne ""} {
            set lead [expr {$lead + $drift}]
            append line [format ", %.1f ps expected with its drift" $lead]
        }
        puts $line
        lappend leads $lead
        if {abs($lead - $sram_lead) > $sram_lead_window} {
            incr outside
        } elseif {abs($lead - $sram_lead) > $sram_lead_window - $sram_lead_tolerance} {
            incr near_edge
        }
    }
}
puts "cts: [dict size $sram_gates] SRAM clock gates on [dict size $macros] macros hung on the register tree, $rehung hung again"
puts [format "cts: SRAM leads %.1f to %.1f ps, %d pins within %g ps of the window's edge" \
    [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] $near_edge $sram_lead_tolerance]
if {$outside > 0} { error "cts: $outside SRAM clock pins outside the lead window" }

# Repair and the later steps leave the SRAM gates, their feeds and their
# nets as they are.
dict for {name entry} $sram_gates {
    lassign $entry gate pin root
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    [$pin getNet] setDoNotTouch 1
}
dict for {macro feed} $feeds {
    $feed setPlacementStatus FIRM
    $feed setDoNotTouch 1
    [[$feed findITerm Y] getNet] setDoNotTouch 1
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
estimate_parasitics -placement
report_clock_latency

# The gate copies put the enables of their gates on 30 and more gate pins
# across the die after placement, over the slew limit at the copies (914 ps
# on release 1.3's tree): these nets are buffered before setup repair. The
# clock nets and the held scan_en tree are left as they are.
repair_design

# Slew of the planned scan_en tree on the estimate at the slow corner: the
# tree is held against repair, so a net over scan_tree_max_slew stops the step.
proc planned_slew {nets} {
    set worst 0.0
    set worst_pin ""
    foreach net $nets {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            set slew [get_property [get_pins $name] slew_max]
            if {$slew > $worst} { set worst $slew; set worst_pin $name }
        }
    }
    list $worst $worst_pin
}
lassign [planned_slew $scan_tree_nets] worst worst_pin
puts [format "cts: scan_en tree slew at most %.1f ps (%s), limit %g" $worst $worst_pin $scan_tree_max_slew]
if {$worst > $scan_tree_max_slew} { error "cts: scan_en tree slew over $scan_tree_max_slew ps" }

# Hold is repaired afterwards, one corner a session.
if {[info exists setup_repair_failing_only] && $setup_repair_failing_only} {
    repair_setup_failing_only $tree_setup_margin
} else {
    repair_timing -setup -setup_margin $tree_setup_margin
}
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

# Time from the scan_en port to its last load, for the tester's wait
# between the last shift edge and capture: the constraints hold scan_en
# constant, so this reading is taken after the save.
set_input_delay 0 -clock clk_core [get_ports scan_en]
set latest 0.0
foreach net $scan_tree_nets {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set arrival [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
        set latest [expr {max($latest, $arrival)}]
    }
}
puts [format "cts: scan_en reaches its last load %.1f ps after the port, slow corner" $latest]
