# ------------------------------------------------------------------------------
# clock_tree.tcl   Insertion delay and skew of the functional clocks
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# Requirements, targets: insertion from the clk_core port, and skew within
# each clock and between clocks at flops that exchange data
set insertion_limits {clk_core 350 clk_div2 420 clk_div4 420}
set skew_limit 80
set clocks [dict keys $insertion_limits]

# Timed as sign-off times func, with scan_en held at 0 by the SDC.
set ::flow_scan_free 0
set ::clock_tree_built 1
load_stage $::env(CHECK_DB)

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# Extracted once the clock nets are routed, estimated before.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
# The timer sees extracted wires only once they pass through a SPEF file.
if {$routed} {
    set spef [file rootname $::env(CHECK_DB)].clock_tree.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
} else {
    estimate_parasitics -placement
}

set failures 0
proc verdict {name ok text} {
    puts [format "%-4s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

# ------------------------------------------------------------------------------
# Insertion
# ------------------------------------------------------------------------------

# Late rising arrival at each register clock pin, slow corner. Generated
# clocks carry their source latency from the clk_core port.
set latency [dict create]
set clock_of [dict create]
foreach clock $clocks {
    set arrivals {}
    foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
        set arrival [get_property $pin arrival_max_rise]
        dict set latency [instance_of $pin] $arrival
        dict set clock_of [instance_of $pin] $clock
        lappend arrivals $arrival
    }
    if {[llength $arrivals] == 0} {
        verdict "insertion $clock" 0 "no registers found"
        continue
    }
    set longest [tcl::mathfunc::max {*}$arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set limit [dict get $insertion_limits $clock]
    verdict "insertion $clock" [expr {$longest <= $limit}] [format "%.1f ps at most, %.1f on average, over %d registers, limit %d" \
        $longest $mean [llength $arrivals] $limit]
}

# ------------------------------------------------------------------------------
# SRAM clock pins
# ------------------------------------------------------------------------------

# Each SRAM clock pin, after its clock gate, counts in the insertion of its
# clock and must lead the mean of that clock's flops by 30 to 70 ps, 5 ps
# inside the specification's window of 25 to 75 ps, since the tree step's
# estimate and the final lead have differed by up to 23 ps. The bounds are
# the check's own, so that no layout setting can widen them.
set lead_low  30
set lead_high 70
set mean_of [dict create]
foreach clock $clocks {
    set flops [lmap {inst value} $latency { if {[dict get $clock_of $inst] ne $clock} continue; set value }]
    if {[llength $flops] > 0} { dict set mean_of $clock [expr {[tcl::mathop::+ {*}$flops] / [llength $flops]}] }
}
set sram_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        set name [$inst getName]/[[$iterm getMTerm] getName]
        set pin [get_pins $name]
        set pin_clocks [get_property $pin clocks]
        if {[$iterm getNet] eq "NULL" || [llength $pin_clocks] != 1} {
            verdict "sram lead" 0 "$name has [llength $pin_clocks] clocks"
            continue
        }
        set clock [get_name [lindex $pin_clocks 0]]
        set arrival [get_property $pin arrival_max_rise]
        set lead [expr {[dict get $mean_of $clock] - $arrival}]
        incr sram_pins
        dict lappend sram_arrivals $clock $arrival
        dict lappend sram_leads $clock $lead
        puts [format "info sram lead %-48s %-8s %6.1f ps" $name $clock $lead]
        if {$lead < $lead_low || $lead > $lead_high} {
            verdict "sram lead" 0 [format "%s %.1f ps ahead of the %s flops, window %.0f to %.0f" $name $lead $clock $lead_low $lead_high]
        }
    }
}
if {$sram_pins == 0} { verdict "sram lead" 0 "no SRAM clock pins found" }
foreach clock $clocks {
    if {![info exists sram_leads] || ![dict exists $sram_leads $clock]} continue
    set leads [dict get $sram_leads $clock]
    set arrivals [dict get $sram_arrivals $clock]
    set longest [tcl::mathfunc::max {*}$arrivals]
    set limit [dict get $insertion_limits $clock]
    verdict "insertion sram $clock" [expr {$longest <= $limit}] [format "%.1f ps at most over %d SRAM clock pins, limit %d" \
        $longest [llength $arrivals] $limit]
    verdict "sram lead $clock" [expr {[tcl::mathfunc::min {*}$leads] >= $lead_low && [tcl::mathfunc::max {*}$leads] <= $lead_high}] \
        [format "%d pins %.1f to %.1f ps ahead of the flops (%.1f on average), window %.0f to %.0f" [llength $leads] \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [expr {[tcl::mathop::+ {*}$leads] / [llength $leads]}] \
        $lead_low $lead_high]
}

# ------------------------------------------------------------------------------
# Skew at flops that exchange data
# ------------------------------------------------------------------------------

# SRAMs lead their flops on purpose, and the divider registers are clocked
# ahead of the trunk, so neither counts here.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { dict unset latency [string map {\\ {}} [$inst getName]] }
}
foreach mux {u_mux_div2 u_mux_div4} {
    set cell [get_cells -filter "ref_name =~ AO22*" u_clocks.$mux.*]
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == A1"]]
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver [get_pins -of_objects $net -filter "direction == output"]
        set inst [instance_of $driver]
        if {[dict exists $latency $inst]} {
            dict unset latency $inst
            puts "info [format %-22s "divider $mux"] $inst left out of the skew"
            break
        }
        set net [get_nets -of_objects [get_pins -of_objects [get_cells $inst] -filter "direction == input"]]
    }
}

# The worst path into each endpoint, for setup and for hold, pairs a
# launching flop with a capturing one.
foreach from $clocks {
    foreach to $clocks {
        set worst 0.0
        set pair ""
        set paths 0
        foreach delay {max min} {
            foreach path [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay \
                              -group_path_count 200000 -endpoint_path_count 1] {
                set launch  [instance_of [get_property $path startpoint]]
                set capture [instance_of [get_property $path endpoint]]
                if {![dict exists $latency $launch] || ![dict exists $latency $capture]} continue
                incr paths
                set skew [expr {[dict get $latency $capture] - [dict get $latency $launch]}]
                if {abs($skew) > abs($worst)} { set worst $skew; set pair "$launch to $capture" }
            }
        }
        if {$paths == 0} continue
        verdict "skew $from>$to" [expr {abs($worst) <= $skew_limit}] \
            [format "%+.1f ps over %d paths, limit %d, worst %s" $worst $paths $skew_limit $pair]
    }
}

puts "clock_tree: $failures failed"
exit [expr {$failures > 0}]
