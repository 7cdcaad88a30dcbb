# ------------------------------------------------------------------------------
# buffer_nets.tcl   Slew and load buffers of a database by the net they serve
# ------------------------------------------------------------------------------

# Writes one row for each net that slew and load buffers serve (BUFFER_TSV):
# the root net (the last net upstream that no such buffer drives), its
# driver and unit, the kind of net by its end pins and name, the loads at
# each stage of its buffer tree, and the buffers with their sizes. Buffers
# of the planned trees (planned_*) are tabulated the same way, with their own
# count. checks/buffer_table.py joins the rows of several stages into one
# table and names the step that added each buffer.

source [file join [file dirname [info script]] .. flow settings.tcl]

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# Buffers that slew and load repair names load_slew, and the trees that the
# flow plans for high-fanout nets planned_. Buffers and inverters of setup
# repair (rebuffer) on the same nets are walked through and counted apart.
proc is_repair_buffer {inst} {
    regexp {^(load_slew[0-9]+|planned_.*)$} [$inst getName]
}
proc is_setup_buffer {inst} {
    expr {[regexp {^rebuffer[0-9]+$} [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}
}
proc is_tree_cell {inst} {
    expr {[is_repair_buffer $inst] || [is_setup_buffer $inst]}
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return "NULL"
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
    }
    return "NULL"
}

# Root net of a buffer: upstream through buffers of the same kind.
proc root_net {inst} {
    set net [input_net $inst]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_iterm $net]
        if {$driver eq "" || ![is_tree_cell [$driver getInst]]} { return $net }
        set net [input_net [$driver getInst]]
    }
    return $net
}

# Kind of a net by the pins that it ends on and, where these do not tell, by
# the name of its driver or root net.
proc pin_kind {iterm} {
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin    [[$iterm getMTerm] getName]
    if {[string match SDF* $master] && $pin eq "SE"} { return scan_en }
    if {[string match ICG* $master] && $pin eq "SE"} { return test_enable }
    if {[string match ICG* $master] && $pin eq "ENA"} { return gate_enable }
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[[$inst getMaster] isSequential]} { return data }
    # A register enable: the load's output reaches a register whose output
    # comes back to the load (a hold mux).
    set out [output_net $inst]
    if {$out eq "NULL"} { return data }
    set inputs [lmap i [$inst getITerms] { if {![$i isInputSignal] || [$i getNet] eq "NULL"} continue; [$i getNet] getId }]
    foreach sink [$out getITerms] {
        set reg [$sink getInst]
        if {![[$reg getMaster] isSequential] || [[$sink getMTerm] getName] ne "D"} continue
        foreach q [$reg getITerms] {
            if {[$q isOutputSignal] && [$q getNet] ne "NULL" && [[$q getNet] getId] in $inputs} { return register_enable }
        }
        # One inverter between the register and the load (QN flops)
        foreach q [$reg getITerms] {
            if {![$q isOutputSignal] || [$q getNet] eq "NULL"} continue
            foreach next [[$q getNet] getITerms] {
                set inv [$next getInst]
                if {![string match INV* [[$inv getMaster] getName]]} continue
                set back [output_net $inv]
                if {$back ne "NULL" && [$back getId] in $inputs} { return register_enable }
            }
        }
    }
    if {[regexp {^(AO|OA|AOI|OAI)[0-9]+} [[$inst getMaster] getName]]} { return select }
    return data
}

# Unit of a load: the first two levels of its hierarchical name, where the
# netlist kept one (registers and macros).
proc unit_of {name} {
    set parts [split $name .]
    if {[llength $parts] < 2 || ![string match u_* [lindex $parts 0]]} { return "" }
    if {[llength $parts] > 2 && [string match u_* [lindex $parts 1]]} { return [join [lrange $parts 0 1] .] }
    return [lindex $parts 0]
}

set rows {}
set seen [dict create]
set buffers 0
set setup_cells 0
foreach inst [$block getInsts] {
    if {![is_repair_buffer $inst]} continue
    incr buffers
    set root [root_net $inst]
    if {$root eq "NULL" || [dict exists $seen [$root getId]]} continue
    dict set seen [$root getId] 1

    # Walk the tree below the root, stage by stage.
    set stage_nets [list $root]
    set stage_loads {}
    set tree_buffers {}
    set setup_buffers {}
    set kinds [dict create]
    set sizes [dict create]
    set units [dict create]
    for {set stage 0} {[llength $stage_nets] && $stage < 32} {incr stage} {
        set next {}
        set loads 0
        foreach net $stage_nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} continue
                set load [$iterm getInst]
                incr loads
                if {[is_tree_cell $load] && [output_net $load] ne "NULL"} {
                    if {[is_repair_buffer $load]} {
                        lappend tree_buffers $load
                        dict incr sizes [[$load getMaster] getName]
                    } else {
                        lappend setup_buffers $load
                    }
                    lappend next [output_net $load]
                } else {
                    dict incr kinds [pin_kind $iterm]
                    set unit [unit_of [$load getName]]
                    if {$unit ne ""} { dict incr units $unit }
                }
            }
            incr loads [llength [$net getBTerms]]
            if {[llength [$net getBTerms]]} { dict incr kinds port }
        }
        lappend stage_loads $loads
        set stage_nets $next
    }

    set driver [driver_iterm $root]
    if {$driver ne ""} {
        set driver_name "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
        set driver_master [[[$driver getInst] getMaster] getName]
    } elseif {[llength [$root getBTerms]]} {
        set driver_name "port [[lindex [$root getBTerms] 0] getName]"
        set driver_master port
    } else {
        set driver_name none
        set driver_master none
    }
    # Unit: that of the driver where its name has one, else that of most of
    # the loads that have one.
    set unit [unit_of [lindex [split $driver_name /] 0]]
    if {$unit eq "" && [dict size $units]} {
        set unit [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
    }
    if {$unit eq ""} { set unit top }

    # The kind: the end pins where they say more than data, else the name.
    set kind data
    foreach candidate {scan_en test_enable gate_enable register_enable select macro port} {
        if {[dict exists $kinds $candidate] && [dict get $kinds $candidate] * 2 >= [tcl::mathop::+ {*}[dict values $kinds]]} {
            set kind $candidate
            break
        }
    }
    set name [$root getName]
    if {$kind eq "data"} {
        if {[regexp -nocase {rst|reset} "$name $driver_name"]} {
            set kind reset
        } elseif {[regexp -nocase {scan_en} "$name $driver_name"]} {
            set kind scan_en
        }
    }
    set ends [tcl::mathop::+ 0 {*}[dict values $kinds]]
    set kind_list [join [lmap {key value} [lsort -stride 2 -index 0 $kinds] { string cat $key = $value }] ,]
    set size_list [join [lmap {key value} [lsort -stride 2 -index 0 $sizes] {
        string cat [regsub {_ASAP7_75t_} $key _] = $value }] ,]
    set planned [llength [lsearch -all -regexp [lmap b $tree_buffers { $b getName }] {^planned_}]]
    incr setup_cells [llength $setup_buffers]
    lappend rows [list $name $driver_name $driver_master $unit $kind $ends [llength $tree_buffers] $planned [llength $setup_buffers] \
        [join $stage_loads /] $kind_list $size_list [join [lmap b $tree_buffers { $b getName }] " "]]
}

set out [open $::env(BUFFER_TSV) w]
puts $out [join {net driver driver_cell unit kind ends buffers planned setup_cells stage_loads end_pins sizes names} \t]
foreach row [lsort -integer -decreasing -index 6 $rows] { puts $out [join $row \t] }
close $out
puts "buffer_nets: $buffers buffers on [llength $rows] nets of $::env(CHECK_DB), with $setup_cells setup repair buffers and inverters on the same trees"
