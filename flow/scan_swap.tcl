# ------------------------------------------------------------------------------
# scan_swap.tcl   Plain flops replaced by scan flops
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

load_stage $build_dir/1_floorplan.odb

set block [ord::get_db_block]
set db    [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

# True where a flop's output reaches a scan clock mux within a few gates,
# as the clock dividers' outputs do.
proc feeds_clock_mux {inst {depth 0}} {
    if {$depth > 3} { return 0 }
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            set next [$load getInst]
            if {$next eq $inst || ![$load isInputSignal]} continue
            if {[regexp {u_clocks.u_mux_} [$next getName]]} { return 1 }
            if {![[$next getMaster] isSequential] && [feeds_clock_mux $next [expr {$depth + 1}]]} { return 1 }
        }
    }
    return 0
}

# DFFHQN and SDFH both drive QN only, so the swap keeps every polarity. The
# clock dividers and any flop outside the three trees stay plain.
set swapped 0
set skipped 0
foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(L|R|SL)$} $old_master -> drive vt]} continue
    if {[clock_root $inst] eq "" || [feeds_clock_mux $inst]} {
        incr skipped
        continue
    }
    set new_master [$db findMaster [string map [list x1_ x$drive\_] $scan_flop]]
    set name  [$inst getName]
    set nets  [dict create]
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $new_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$flop findITerm $pin] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped, $skipped left plain"

write_db $build_dir/2_scan.odb
