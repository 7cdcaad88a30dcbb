# ------------------------------------------------------------------------------
# handoff.tcl   Hand-off views of the routed block
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One session a step: views (LEF and netlists), func or shift (SDC), slow or
# fast (SPEF and Liberty). Each step is timed as sign-off times its mode, so
# scan_en is held by the SDC.
set step     $::env(HANDOFF_STEP)
set out_dir  $::env(HANDOFF_DIR)
set work_dir $::env(HANDOFF_WORK)
set ::flow_scan_free 0
file mkdir $out_dir $work_dir

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# ------------------------------------------------------------------------------
# Abstract and netlists
# ------------------------------------------------------------------------------

if {$step eq "views"} {
    read_db $::env(HANDOFF_DB)
    set block  [ord::get_db_block]
    set design [$block getName]

    # The abstract keeps the pins and supply straps of the layout tool's own
    # abstract. Its obstructions are replaced by one outline-sized rectangle
    # on each of M1 to M7, because the pin wires cross the margin between
    # core and outline on M4 and M5, and M8 and M9 stay open to the chip
    # between the straps.
    set raw_lef $work_dir/$design.abstract.lef
    write_abstract_lef -bloat_occupied_layers $raw_lef
    set text [read_file $raw_lef]
    if {![regexp {\n  SIZE ([0-9.]+) BY ([0-9.]+) ;} $text -> width height]} {
        error "handoff: no SIZE in $raw_lef"
    }
    set obstruction "  OBS\n"
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        append obstruction "    LAYER $layer ;\n      RECT 0 0 $width $height ;\n"
    }
    append obstruction "  END\n"
    if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
        error "handoff: no OBS section in $raw_lef"
    }
    write_file $out_dir/$design.lef $text

    # Cells with supply pins alone (fill, decap, tap) stay in the netlist for
    # LVS only; tie cells drive nets and stay in both.
    set physical {}
    set physical_count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} { incr signals }
        }
        if {$signals == 0} {
            incr physical_count
            if {[$master getName] ni $physical} { lappend physical [$master getName] }
        }
    }
    write_verilog -include_pwr_gnd $out_dir/${design}_lvs.v
    write_verilog -remove_cells $physical $out_dir/$design.v
    puts "handoff: [llength [$block getInsts]] instances, $physical_count physical-only of [llength $physical] masters"
    puts "handoff: outline $width x $height um, obstructions on M1 to M7"
}

# ------------------------------------------------------------------------------
# Constraints at the ports
# ------------------------------------------------------------------------------

# The mode's constraints are read as before the tree, so that the port
# budgets count from the clock port rather than from a register inside. The
# divided clocks on the mux outputs are then left out, and clk_reg, the only
# one at a port, is taken back to clk_core by the product of the divisions.
if {$step in {func shift}} {
    read_libraries slow
    read_db $::env(HANDOFF_DB)
    set design [[ord::get_db_block] getName]
    read_sdc $::env(HANDOFF_SDC)
    set raw_sdc $work_dir/${design}_$step.written.sdc
    write_sdc $raw_sdc

    set commands {}
    set command ""
    foreach line [split [read_file $raw_sdc] \n] {
        append command [string trimright $line \\]
        if {[string index $line end] eq "\\"} continue
        if {[string trim $command] ne "" && ![string match #* $command]} { lappend commands $command }
        set command ""
    }

    # Divided clocks defined inside the block: name, source and division
    set internal {}
    foreach command $commands {
        if {[regexp {^create_generated_clock -name (\S+) -source (\[get_ports \{\w+\}\]) -divide_by (\d+) \[get_pins } \
                $command -> name source divide]} {
            dict set internal $name [list $source $divide]
        }
    }

    set kept {}
    set dropped 0
    foreach command $commands {
        if {[regexp {^create_generated_clock -name (\S+) } $command -> name] && [dict exists $internal $name]} {
            incr dropped
            continue
        }
        if {[regexp {^create_generated_clock .*-source \[get_pins \{[^\}]+\}\] -master_clock \[get_clocks \{(\w+)\}\] -divide_by (\d+) } \
                $command -> master divide] && [dict exists $internal $master]} {
            lassign [dict get $internal $master] source master_divide
            regexp {get_ports \{(\w+)\}} $source -> root
            set command [regsub {\-source \[get_pins \{[^\}]+\}\] -master_clock \[get_clocks \{\w+\}\] -divide_by \d+} $command \
                "-source $source -master_clock \[get_clocks {$root}\] -divide_by [expr {$divide * $master_divide}]"]
        } else {
            set inside 0
            foreach name [dict keys $internal] {
                if {[regexp "(^|\[ \{\])${name}(\[ \}\]|\$)" $command]} { set inside 1 }
            }
            if {$inside} { incr dropped; continue }
        }
        if {[regexp {^set_timing_derate .*\[get_lib_cells } $command]} { incr dropped; continue }
        if {[regexp {\[get_(pins|cells|nets|lib_cells) } $command]} {
            error "handoff: $step constraint names an object inside the block: $command"
        }
        lappend kept $command
    }
    set header "# $design $step constraints at the ports, written by flow/handoff.tcl from the\n# mode's SDC on the final database\n"
    write_file $out_dir/${design}_$step.sdc "$header[join $kept \n]\n"
    puts "handoff: $step, [llength $kept] constraints kept, $dropped inside the block left out"
}

# ------------------------------------------------------------------------------
# Parasitics and timing model, one corner
# ------------------------------------------------------------------------------

# One corner is loaded, since with both the fast model takes the slow
# clock-to-output. The SDC has no driving cell, which would otherwise be
# counted into every arc.
if {$step in {slow fast}} {
    set corner $step
    set ::clock_tree_built 1
    read_libraries $corner
    read_db $::env(HANDOFF_DB)
    set design [[ord::get_db_block] getName]
    read_sdc $::env(HANDOFF_SDC)

    # M8 and M9 have no resistance in the platform's layer values.
    source $platform/setRC.tcl
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set spef $out_dir/${design}_$corner.spef
    write_spef $spef
    read_spef $spef
    report_worst_slack -max
    report_worst_slack -min

    set lib $out_dir/${design}_$corner.lib
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design $lib

    # The tool derates the port checks but leaves the clock-to-output arcs
    # plain, which read 5% early at the chip against flat timing. Their
    # delays are scaled here by the SDC's own derates, late groups by the late
    # one and early groups (those with an sdf_cond) by the early one, so that
    # every arc carries the block's derates as sign-off times them.
    set text [read_file $lib]
    set sdc_text [read_file $::env(HANDOFF_SDC)]
    foreach kind {early late} {
        set values {}
        foreach {match value} [regexp -all -inline -line "^set_timing_derate -$kind +(\[0-9.\]+) -(?:cell|net)_delay *\$" $sdc_text] {
            lappend values $value
        }
        if {[llength $values] != 2 || [lindex $values 0] != [lindex $values 1]} {
            error "handoff: no single $kind derate for cells and nets in $::env(HANDOFF_SDC)"
        }
        set derate($kind) [lindex $values 0]
    }
    set scaled 0
    set lines {}
    set pin ""
    set output 0
    set early 0
    set table 0
    foreach line [split $text \n] {
        if {[regexp {^\s*pin\("([^"]+)"\) \{} $line -> pin]} {
            set output 0
        } elseif {[regexp {^\s*direction : output;} $line]} {
            set output 1
        } elseif {[regexp {^\s*timing\(\) \{} $line]} {
            set early 0
        } elseif {[regexp {^\s*sdf_cond : } $line]} {
            set early 1
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line]} {
            set table [expr {$output && $pin ne "clk_reg"}]
        } elseif {[regexp {^\s*\}} $line]} {
            set table 0
        } elseif {$table} {
            set factor $derate([expr {$early ? "early" : "late"}])
            set numbers [regexp -all -inline {[-0-9.]+(?:e[-+]?\d+)?} [regexp -inline {"[^"]*"} $line]]
            set line [regsub {"[^"]*"} $line "\"[join [lmap number $numbers { format %.2f [expr {$number * $factor}] }] ,]\""]
            incr scaled
        }
        lappend lines $line
    }
    set text [join $lines \n]
    puts "handoff: $corner clock-to-output arcs scaled by $derate(late) late and $derate(early) early, $scaled table rows"

    # The model has no arc from clk_core to the forwarded clock, since a
    # generated clock at an output is no data path. The arc is added from the
    # flat arrival at the port, rise and fall, late and early, as scalars at
    # the port's load of the SDC, so that a generated clk_reg at the chip
    # gets its insertion.
    set falling [expr {[get_property [get_clocks clk_reg] period] / 2}]
    with_output_to_variable arrivals { report_arrival [get_ports clk_reg] }
    if {![regexp {\(clk_reg \^\) r ([0-9.]+):([0-9.]+)} $arrivals -> rise_early rise_late]
            || ![regexp {\(clk_reg v\) r \S+ f ([0-9.]+):([0-9.]+)} $arrivals -> fall_early fall_late]} {
        error "handoff: no arrival of clk_reg at its port:\n$arrivals"
    }
    set fall_early [expr {$fall_early - $falling}]
    set fall_late  [expr {$fall_late - $falling}]
    set port [get_ports clk_reg]
    set rise_slew [get_property $port slew_max_rise]
    set fall_slew [get_property $port slew_max_fall]
    set arc ""
    foreach {condition rise fall} [list "" $rise_late $fall_late "        sdf_cond : \"1'b1\";\n" $rise_early $fall_early] {
        append arc "      timing() {\n        related_pin : \"clk_core\";\n        timing_type : rising_edge;\n$condition"
        foreach {kind delay slew} [list rise $rise $rise_slew fall $fall $fall_slew] {
            append arc [format "        cell_%s(scalar) {\n          values(\"%.2f\");\n        }\n" $kind $delay]
            append arc [format "        %s_transition(scalar) {\n          values(\"%.2f\");\n        }\n" $kind $slew]
        }
        append arc "      }\n"
    }
    if {[regsub {(\n    pin\("clk_reg"\) \{\n(?:      [^\n]*\n)*)(    \}\n)} $text "\\1$arc\\2" text] != 1} {
        error "handoff: no clk_reg pin in $lib"
    }
    write_file $lib $text
    puts [format "handoff: %s clk_reg insertion rise %.1f to %.1f ps, fall %.1f to %.1f ps" \
        $corner $rise_early $rise_late $fall_early $fall_late]
}
