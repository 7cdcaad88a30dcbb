# ------------------------------------------------------------------------------
# cell_classes.tcl   Placed cells of a database by class
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

proc is_gate {master} { string match ICG* [$master getName] }
proc is_buffer {master} { regexp {^(BUF|INV|CKINV|HB)} [$master getName] }

proc has_clock_pin {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] eq "CLOCK"} { return 1 }
    }
    return 0
}

proc output_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
    return $nets
}

# ------------------------------------------------------------------------------
# Clock network
# ------------------------------------------------------------------------------

# Forward from the clock ports through buffers, muxes and the clock pins of
# gates, up to register clock pins, macros and output ports.
set on_clock [dict create]
set seen_nets [dict create]
set queue {}
foreach name $clock_ports {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        puts "FAIL cell_classes: no net on clock port $name"
        exit 1
    }
    lappend queue [$bterm getNet]
}
while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen_nets [$net getId]]} continue
    dict set seen_nets [$net getId] 1
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[is_gate $master]} {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
        } elseif {[has_clock_pin $master]} {
            continue
        }
        dict set on_clock [$inst getId] $inst
        lappend queue {*}[output_nets $inst]
    }
}

# A clock that also fed data logic would pull that logic in, so cells whose
# outputs reach no clock pin, macro, port or other clock cell are dropped
# again until none is left.
proc reaches_sink {inst} {
    foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]]} { return 1 }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock] || [dict exists $::on_clock [$load getId]]} { return 1 }
            if {[[$iterm getMTerm] getSigType] eq "CLOCK"} { return 1 }
        }
    }
    return 0
}
for {set dropped 1} {$dropped} {} {
    set dropped 0
    dict for {id inst} $on_clock {
        if {![reaches_sink $inst]} {
            dict unset on_clock $id
            set dropped 1
        }
    }
}

# Gate copies take the name of their gate with _copyN (cts.tcl), and count
# only where that gate is on the clock network too. Repair restructures the
# enables, so they no longer tell a copy from its gate.
set gate_names [dict create]
dict for {id inst} $on_clock {
    if {[is_gate [$inst getMaster]]} { dict set gate_names [$inst getName] $id }
}
set gate_copies [dict create]
dict for {name id} $gate_names {
    if {[regexp {^(.*)_copy[0-9]+$} $name -> gate] && [dict exists $gate_names $gate]} {
        dict set gate_copies $id 1
    }
}

# ------------------------------------------------------------------------------
# Classes
# ------------------------------------------------------------------------------

proc on_port {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            foreach bterm [$net getBTerms] { return [$bterm getName] }
        }
    }
    return ""
}

# Names that the flow gives: scan gates and scan_mode buffers (place.tcl),
# the planned trees (cts.tcl), hold buffers of the repair and of the ECO
# (hold.tcl, eco.tcl).
proc class_of {inst} {
    set master [$inst getMaster]
    set type   [$master getType]
    set name   [$inst getName]
    set source [$inst getSourceType]
    if {[$master isBlock]}                             { return macro }
    if {$type eq "CORE_SPACER"}                        { return fill }
    if {$type eq "CORE_WELLTAP" || $type eq "ENDCAP"}  { return tap }
    if {$type in {CORE_TIEHIGH CORE_TIELOW}}           { return tie }
    if {[dict exists $::on_clock [$inst getId]]} {
        if {[is_buffer $master]}                       { return clock }
        if {[dict exists $::gate_copies [$inst getId]]} { return clock }
    }
    if {[regexp {^planned_} $name]}                    { return planned }
    if {[string match SDF* [$master getName]]}         { return scan }
    if {[regexp {^scan_(in|out)_gate_[0-9]+$|^scan_mode_south[0-9]+$} $name]} { return scan }
    set port [on_port $inst]
    if {$source eq "TIMING" && [is_buffer $master] && [string match scan_* $port]} { return scan }
    if {$source eq "TIMING" && [regexp {^(eco_)?hold[0-9]+$} $name]} { return hold }
    if {$source eq "TIMING" && [is_buffer $master] && $port ne ""} { return port }
    if {$source eq "TIMING"}                           { return repair }
    if {$source eq "NONE"}                             { return logic }
    return ""
}

set counts [dict create]
foreach class {logic scan clock planned hold port repair tie tap fill macro} { dict set counts $class 0 }
set clock_buffers 0
set eco_hold 0
set unclassed {}
set unplaced {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        lappend unplaced [$inst getName]
        continue
    }
    set class [class_of $inst]
    if {$class eq ""} {
        lappend unclassed "[$inst getName] ([[$inst getMaster] getName], [$inst getSourceType])"
        continue
    }
    dict incr counts $class
    if {$class eq "clock" && [is_buffer [$inst getMaster]]} { incr clock_buffers }
    if {$class eq "hold" && [string match eco_* [$inst getName]]} { incr eco_hold }
}

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------

# The total is the sign-off's placed-cell count, which leaves out fill,
# decap, taps and macros.
set counted {logic scan clock planned hold port repair tie}
set total [tcl::mathop::+ {*}[lmap class $counted { dict get $counts $class }]]
set labels {
    logic  "logic"
    scan   "scan"
    clock  "clock tree"
    planned "planned trees"
    hold   "hold"
    port   "port buffers"
    repair "repair"
    tie    "tie"
    tap    "tap"
    fill   "fill and decap"
    macro  "macro"
}
set notes [dict create \
    logic  "from synthesis, with its clock gates and muxes" \
    scan   "scan flops, scan gates, scan_mode and scan port buffers" \
    clock  "$clock_buffers buffers and inverters, [dict size $gate_copies] gate copies" \
    planned "buffers and repeaters of the scan_en tree (place.tcl)" \
    hold   "[expr {[dict get $counts hold] - $eco_hold}] from hold repair, $eco_hold from the ECO" \
    port   "data and reset ports" \
    repair "setup and slew repair" \
    tie    "constant inputs" \
    tap    "not counted" \
    fill   "not counted" \
    macro  "not counted"]

puts "cell_classes: $::env(CHECK_DB)"
puts [format "%-16s %8s %7s   %s" class cells share note]
foreach class $counted {
    set count [dict get $counts $class]
    puts [format "%-16s %8d %6.1f%%   %s" [dict get $labels $class] $count \
        [expr {100.0 * $count / max(1, $total)}] [dict get $notes $class]]
}
puts [format "%-16s %8d %6.1f%%   %s" total $total 100.0 "placed cells, as the sign-off counts them"]
foreach class {tap fill macro} {
    puts [format "%-16s %8d %7s   %s" [dict get $labels $class] [dict get $counts $class] "" [dict get $notes $class]]
}

# Repair cells by kind, from the names that the repair steps give them:
# repair_design names its buffers load_slew (slew and capacitance; neither
# Liberty nor the constraints limit fanout), setup repair names its buffers
# and inverters rebuffer and its rebuilt logic remap. Tie cells by what
# their nets drive.
set repair_kinds [dict create]
set tie_loads [dict create]
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set class [class_of $inst]
    if {$class eq "repair"} {
        set name [$inst getName]
        if {[regexp {^load_slew[0-9]+$} $name]} {
            set kind "slew and capacitance, buffers"
        } elseif {[regexp {^rebuffer[0-9]+$} $name]} {
            set kind [expr {[string match INV* [[$inst getMaster] getName]] ? "setup, inverters" : "setup, buffers"}]
        } elseif {[regexp {^remap[0-9]+$} $name]} {
            set kind "setup, rebuilt logic"
        } else {
            set kind "other ([regsub -all {[0-9]+} $name #])"
        }
        dict incr repair_kinds $kind
    } elseif {$class eq "tie"} {
        set loads {}
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isInputSignal]} { lappend loads $load }
            }
        }
        set master [[lindex $loads 0] getInst]
        set kind [expr {[llength $loads] == 0 ? "nothing" : ([[$master getMaster] isBlock] ? "macro pins" : "cell pins")}]
        dict incr tie_loads "$kind, [expr {[llength $loads] > 1 ? "shared" : "one pin"}]"
    }
}
puts "repair cells by kind"
foreach kind [lsort [dict keys $repair_kinds]] { puts [format "  %-40s %8d" $kind [dict get $repair_kinds $kind]] }
puts "tie cells by what they drive"
foreach kind [lsort [dict keys $tie_loads]] { puts [format "  %-40s %8d" $kind [dict get $tie_loads $kind]] }

set failed 0
if {[llength $unplaced]} {
    puts "FAIL cell_classes: [llength $unplaced] cells not placed, first [lindex $unplaced 0]"
    set failed 1
}
if {[llength $unclassed]} {
    puts "FAIL cell_classes: [llength $unclassed] placed cells in no class: [join [lrange $unclassed 0 4] {, }]"
    set failed 1
}
if {$total == 0} {
    puts "FAIL cell_classes: no placed cells"
    set failed 1
}

# Setup repair cells (rebuffer buffers and inverters, remap logic) against
# the bound that CELL_SETUP_MAX gives, where it is set.
if {[info exists ::env(CELL_SETUP_MAX)]} {
    set setup 0
    dict for {kind count} $repair_kinds {
        if {[string match "setup, *" $kind]} { incr setup $count }
    }
    if {![string is integer -strict $::env(CELL_SETUP_MAX)]} {
        puts "FAIL cell_classes: CELL_SETUP_MAX is not a number: $::env(CELL_SETUP_MAX)"
        set failed 1
    } elseif {$setup > $::env(CELL_SETUP_MAX)} {
        puts "FAIL cell_classes: $setup setup repair cells, more than $::env(CELL_SETUP_MAX)"
        set failed 1
    } else {
        puts "PASS cell_classes: $setup setup repair cells, at most $::env(CELL_SETUP_MAX)"
    }
}

# Hold buffers of the repair and of the ECO against CELL_HOLD_MAX, where it
# is set.
if {[info exists ::env(CELL_HOLD_MAX)]} {
    set hold [dict get $counts hold]
    if {![string is integer -strict $::env(CELL_HOLD_MAX)]} {
        puts "FAIL cell_classes: CELL_HOLD_MAX is not a number: $::env(CELL_HOLD_MAX)"
        set failed 1
    } elseif {$hold > $::env(CELL_HOLD_MAX)} {
        puts "FAIL cell_classes: $hold hold buffers, more than $::env(CELL_HOLD_MAX)"
        set failed 1
    } else {
        puts "PASS cell_classes: $hold hold buffers, at most $::env(CELL_HOLD_MAX)"
    }
}
exit $failed
