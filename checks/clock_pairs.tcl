# ------------------------------------------------------------------------------
# clock_pairs.tcl   Worst setup and hold slack by clock pair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set database $::env(CHECK_DB)
set mode     $::env(CHECK_MODE)
set corner   $::env(CHECK_CORNER)
set sdc      [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]
set spef     [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]

# One corner per session, since with both loaded a generated clock mixes
# their latencies.
set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $database
source $platform/setRC.tcl

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# They are loaded ahead of the constraints, because the port budgets count
# from the mean register arrival on these wires. The timer sees extracted
# wires only once they pass through a SPEF file.
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
if {$spef ne ""} {
    read_spef $spef
    set parasitics "sign-off SPEF [file tail $spef]"
} elseif {$routed} {
    set spef [file rootname $database].clock_pairs.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

# A SPEF of another layout leaves wired nets without parasitics. Drivers of
# nets with no load (spare carry outputs, unused SRAM bits) are never in a
# SPEF and do not count.
proc has_load {name} {
    set block [ord::get_db_block]
    set slash [string last / $name]
    if {$slash < 0} {
        set term [$block findBTerm $name]
    } else {
        set inst [$block findInst [string range $name 0 $slash-1]]
        set term [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $name $slash+1 end]]}]
    }
    if {$term eq "NULL"} { return 1 }
    set net [$term getNet]
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { return 1 }
    }
    expr {[llength [$net getBTerms]] > 0}
}

set unannotated 0
if {$parasitics ne "estimated"} {
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        if {[has_load $name]} { incr unannotated }
    }
}

read_sdc $sdc

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# Inputs without a clock of their own (the asynchronous resets) launch from
# no clock and stand in the rows as launch "unclocked". An input has paths
# from one kind only, so its first path tells.
set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
set unclocked {}
foreach port [all_inputs -no_clocks] {
    set paths [find_timing_paths -from $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] && [get_property [lindex $paths 0] startpoint_clock] eq ""} { lappend unclocked $port }
}

# A search returns one path per endpoint, at most path_limit for each path
# group; a full group means the endpoint count was cut short.
set path_limit 1000000
set truncated 0

# Worst slack (ps, or "none") and endpoints of the paths that the arguments
# select, at one side (max or min)
proc side_worst {side args} {
    set paths [find_timing_paths {*}$args -path_delay $side -group_path_count $::path_limit -endpoint_path_count 1]
    if {[llength $paths] >= $::path_limit} { incr ::truncated }
    set worst none
    set ends {}
    foreach path $paths {
        set slack [expr {[$path slack] * 1e12}]
        if {$worst eq "none" || $slack < $worst} { set worst $slack }
        lappend ends [get_full_name [get_property $path endpoint]]
    }
    list $worst $ends
}

proc pair_row {launch capture args} {
    lassign [side_worst max {*}$args] setup setup_ends
    lassign [side_worst min {*}$args] hold hold_ends
    list $launch $capture $setup $hold [llength [lsort -unique [concat $setup_ends $hold_ends]]]
}

set rows {}
foreach launch $clocks {
    foreach capture $clocks {
        lappend rows [pair_row $launch $capture -from [get_clocks $launch] -to [get_clocks $capture]]
    }
}
foreach capture $clocks {
    if {[llength $unclocked]} {
        lappend rows [pair_row unclocked $capture -from $unclocked -to [get_clocks $capture]]
    } else {
        lappend rows [list unclocked $capture none none 0]
    }
}

set failures 0
foreach row $rows {
    foreach slack [lrange $row 2 3] {
        if {$slack ne "none" && $slack < 0} { incr failures }
    }
}

# Every timed path must fall in one of the rows, so the worst of the rows
# is that of the whole design.
set total [pair_row all all]
set outside 0
foreach index {2 3} {
    set design [lindex $total $index]
    set listed {}
    foreach row $rows {
        if {[lindex $row $index] ne "none"} { lappend listed [lindex $row $index] }
    }
    if {$design eq "none"} continue
    if {![llength $listed] || abs([tcl::mathfunc::min {*}$listed] - $design) > 0.05} { incr outside }
}
lappend rows $total

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

proc ps {slack} { expr {$slack eq "none" ? "none" : [format %.1f $slack]} }

set digest [string range [lindex [exec sha256sum $database] 0] 0 11]
set lines [list "mode\t$mode" "corner\t$corner" "database\t[file tail $database] $digest" \
    "parasitics\t$parasitics" "unannotated\t$unannotated" "truncated\t$truncated" "outside\t$outside"]
foreach row $rows {
    lassign $row launch capture setup hold count
    lappend lines [join [list row $launch $capture [ps $setup] [ps $hold] $count] \t]
    puts [format "%-5s %-4s %-9s %-9s %9s %9s %6d" $mode $corner $launch $capture [ps $setup] [ps $hold] $count]
}
lappend lines "end\t[llength $rows]"

set report [open $::env(CHECK_REPORT) w]
puts $report [join $lines \n]
close $report

set problems [expr {$failures + $unannotated + $truncated + $outside}]
puts [format "%-4s clock_pairs %s %s: %d slacks below zero, %d drivers without parasitics, %d sides outside the pairs, %d searches cut short, %s" \
    [expr {$problems ? "FAIL" : "PASS"}] $mode $corner $failures $unannotated $outside $truncated $parasitics]
exit [expr {$problems > 0}]
