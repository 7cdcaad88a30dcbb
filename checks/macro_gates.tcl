# ------------------------------------------------------------------------------
# macro_gates.tcl   Own clock gate on every SRAM clock pin
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# Clock pin of each macro and the enable that it samples at that edge; two
# on each of the 12 register files and one on each of the 2 + 2 x WAYS RAMs
set enable_of {clk ce_in wclk wen_in rclk ren_in}
set expected [expr {24 + 2 + 2 * $::env(WAYS)}]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set failures 0
proc verdict {name ok text} {
    puts [format "%-4s %-12s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $text]
    if {!$ok} { incr ::failures }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Net that a signal comes from, through buffers, hold buffers and inverters,
# with the number of inversions on the way
proc source_net {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|HB|INV)} $master]} break
        if {[string match INV* $master]} { incr inversions }
        set net [[$inst findITerm A] getNet]
    }
    list $net [expr {$inversions % 2}]
}

# Clock mux that a gate's clock comes from, through buffers alone
proc clock_mux {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        if {[regexp {u_clocks.(u_mux_[a-z0-9]+)} [$inst getName] -> mux]} { return $mux }
        if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} { verdict macro_gates 0 "no scan_en net"; exit 1 }

# ------------------------------------------------------------------------------
# Clock pins
# ------------------------------------------------------------------------------

set pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![dict exists $enable_of $pin]} continue
        incr pins
        set name [$inst getName]/$pin
        set net [$iterm getNet]
        if {$net eq "NULL"} { verdict macro_gates 0 "$name: not connected"; continue }
        set driver [driver_of $net]
        set gate [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
            verdict macro_gates 0 "$name: not driven by a clock gate"
            continue
        }
        if {[llength [$net getITerms]] != 2} {
            verdict macro_gates 0 "$name: its gate [$gate getName] drives [expr {[llength [$net getITerms]] - 1}] pins"
            continue
        }
        set enable [[$inst findITerm [dict get $enable_of $pin]] getNet]
        set gate_enable [[$gate findITerm ENA] getNet]
        if {$enable eq "NULL" || $gate_enable eq "NULL" || [source_net $enable] ne [source_net $gate_enable]} {
            verdict macro_gates 0 "$name: gate [$gate getName] is not enabled by [dict get $enable_of $pin]"
            continue
        }
        set test_enable [[$gate findITerm SE] getNet]
        if {$test_enable eq "NULL" || [source_net $test_enable] ne [list $scan_en 0]} {
            verdict macro_gates 0 "$name: gate [$gate getName] has no scan_en on its test enable"
            continue
        }
        if {[clock_mux [[$gate findITerm CLK] getNet]] eq ""} {
            verdict macro_gates 0 "$name: gate [$gate getName] is not clocked from a clock mux through buffers alone"
            continue
        }
    }
}

if {$pins != $expected} { verdict macro_gates 0 "$pins SRAM clock pins found, $expected expected" }
set ok [expr {$failures == 0}]
verdict macro_gates $ok "$pins SRAM clock pins, each on a gate of its own enabled by the macro's enable, $failures failed"
exit [expr {!$ok}]
