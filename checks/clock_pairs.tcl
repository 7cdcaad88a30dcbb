# ------------------------------------------------------------------------------
# clock_pairs.tcl   Worst setup and hold slack by clock pair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set clocks {clk_core clk_div2 clk_div4}
set corner $::env(CHECK_CORNER)

# Timed as sign-off times func, with scan_en held at 0 by the SDC.
set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(CHECK_DB)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

# Extracted once the clock nets are routed, estimated before.
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} { set routed 1; break }
}
# The timer sees extracted wires only once they pass through a SPEF file.
if {$routed} {
    set spef [file rootname $::env(CHECK_DB)].clock_pairs_$corner.spef
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics estimated
}

proc worst_slack {from to delay} {
    set paths [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {[llength $paths] == 0} { return "" }
    get_property [lindex $paths 0] slack
}

set failures 0
set lines [list [format "%-6s %-9s %-9s %10s %10s" corner launch capture setup_ps hold_ps]]
foreach from $clocks {
    foreach to $clocks {
        set setup [worst_slack $from $to max]
        set hold  [worst_slack $from $to min]
        foreach slack [list $setup $hold] {
            if {$slack ne "" && $slack < 0} { incr failures }
        }
        lappend lines [format "%-6s %-9s %-9s %10s %10s" $corner $from $to \
            [expr {$setup eq "" ? "none" : [format %.1f $setup]}] [expr {$hold eq "" ? "none" : [format %.1f $hold]}]]
    }
}

set report [open $::env(CHECK_REPORT) w]
puts $report "# Worst slack by clock pair, func mode, $corner corner, $parasitics parasitics"
puts $report [join $lines \n]
close $report
puts [join $lines \n]
puts [format "%-4s %-12s %s corner, %d slacks below zero" [expr {$failures ? "FAIL" : "PASS"}] clock_pairs $corner $failures]
exit [expr {$failures > 0}]
