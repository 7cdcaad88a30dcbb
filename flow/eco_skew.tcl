# ------------------------------------------------------------------------------
# eco_skew.tcl   Skew between the clocks at crossing registers, on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The specification holds skew to 80 ps at registers of different clocks
# that exchange data. The tree step balances the taps by their means on the
# placement estimate, so the registers at the ends of a crossing can still
# lie further apart on extracted wires: on the rel-1.3 layout the clk_core
# registers of the lookup key (lkq_b_fold) were clocked 74 to 80.3 ps before
# the clk_div2 registers that take them (own clock check, 80.3 ps). Here
# the clock net of every register at the early end of a crossing pair more
# than eco_skew_target apart gets a delay buffer at its driver. The hold ECO
# steps that follow repair any hold that this takes.

# Loaded as the own clock check loads a layout, with scan_en held at 0.
set ::flow_scan_free 0
set ::clock_tree_built 1
load_stage $::env(ECO_IN)

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells

set block [ord::get_db_block]

# Read as the own clock check reads it, on the layout tool's extraction with
# the kit's rules. The sign-off's extraction, which the hold ECO uses, put
# these pairs about 7 ps closer on the rel-1.3 layout (72.9 ps worst on the
# routed database, where the clock check read 80.3 ps on the final one).
proc extracted {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

extracted [file rootname $::env(ECO_OUT)].before.spef

proc instance_of {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

# Late rising arrival at each register's clock pin, as the own clock check
# reads it; macros lead on purpose and are left out.
proc register_arrivals {} {
    set latency [dict create]
    set clock_pin [dict create]
    foreach clock $::eco_skew_clocks {
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
            set inst [instance_of $pin]
            set db_inst [[ord::get_db_block] findInst [string map {\\ {}} $inst]]
            if {$db_inst eq "NULL" || [[$db_inst getMaster] isBlock]} continue
            dict set latency $inst [get_property $pin arrival_max_rise]
            dict set clock_pin $inst $pin
        }
    }
    return [list $latency $clock_pin]
}

# Pairs of different clocks, from the worst setup and hold path into each
# end; the early register of each pair over the target.
proc crossing_pairs {latency target} {
    set early [dict create]
    set worst 0.0
    foreach from $::eco_skew_clocks {
        foreach to $::eco_skew_clocks {
            if {$from eq $to} continue
            foreach delay {max min} {
                foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                                  -group_path_count 200000 -endpoint_path_count 1] {
                    set launch  [instance_of [get_property $path startpoint]]
                    set capture [instance_of [get_property $path endpoint]]
                    if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
                    set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
                    if {abs($skew) > abs($worst)} { set worst $skew }
                    if {abs($skew) <= $target} continue
                    dict set early [expr {$skew > 0 ? $launch : $capture}] $skew
                }
            }
        }
    }
    return [list $early $worst]
}

# Each round delays every clock net that clocks an early register as a
# whole, by a buffer at its driver, so that the other registers on that net
# keep their place beside these; a buffer for only the early registers took
# the load off the net and brought its other registers 5 ps earlier (trial
# on the rel-1.3 layout: 80.3 ps became 80.6 ps). The result is routed and
# read again before the next round.
set index 0
for {set round 1} {$round <= $eco_skew_rounds} {incr round} {
    lassign [register_arrivals] latency clock_pin
    lassign [crossing_pairs $latency $eco_skew_target] early worst
    puts [format "eco skew: round %d, worst crossing skew %+.1f ps, %d registers at the early end of a pair over %.0f ps" \
        $round $worst [dict size $early] $eco_skew_target]
    if {[dict size $early] == 0} break

    set nets [dict create]
    dict for {inst skew} $early {
        dict incr nets [get_full_name [get_nets -of_objects [dict get $clock_pin $inst]]]
    }
    set before [dict create]
    foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

    global_route -start_incremental
    dict for {net count} $nets {
        insert_buffer -net $net -buffer_cell $eco_skew_buffer -buffer_name skew_delay$index -net_name skew_late$index
        puts "eco skew: $net, with $count early registers, behind skew_delay$index"
        incr index
    }

    # Only the new buffers move.
    set new_insts {}
    set locked {}
    foreach inst [$block getInsts] {
        if {![dict exists $before [$inst getName]]} {
            lappend new_insts $inst
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked { $inst setPlacementStatus PLACED }
    check_placement -verbose

    set rerouted [dict create]
    foreach inst $new_insts {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            dict set rerouted [$net getName] $net
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
    }
    puts "eco skew: [llength $new_insts] buffers, [dict size $rerouted] nets routed again"
    global_route -end_incremental
    global_connect

    set violations [detailed_route_clean [file rootname $::env(ECO_OUT)]_drc.rpt]
    puts "eco skew: $violations violations after detailed route"
    if {$violations} {
        error "eco skew: the router left $violations violations"
    }
    extracted [file rootname $::env(ECO_OUT)].round$round.spef
}
if {$round > $eco_skew_rounds} {
    lassign [register_arrivals] latency clock_pin
    lassign [crossing_pairs $latency $eco_skew_target] early worst
    puts [format "eco skew: after %d rounds, worst crossing skew %+.1f ps, %d registers at the early end of a pair over %.0f ps" \
        $eco_skew_rounds $worst [dict size $early] $eco_skew_target]
}

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
