# ------------------------------------------------------------------------------
# handoff_readback.tcl   Hand-off views read back against flat timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

set side     $::env(READBACK_SIDE)
set work_dir $::env(READBACK_DIR)
set views    $::env(HANDOFF_DIR)
set design   brecon_rxd
file mkdir $work_dir

# Port groups and the edge of each, as the integration notes place them
set edges {mac_ west dec_ east reg_ north clk_ north scan_clk north rst_ north scan_mode north scan_en north scan_in south scan_out south}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc port_group {name} {
    regsub {\[\d+\]$} $name {} name
    return $name
}

proc edge_of {name} {
    foreach {prefix edge} $::edges {
        if {[string match $prefix* $name]} { return $edge }
    }
    return ""
}

# Figures go to a file only at the end, so that a session that stops early
# leaves none and the comparison fails.
set figures {}
proc figure {args} { lappend ::figures [join $args " "] }
proc write_figures {name} {
    set channel [open $::work_dir/$name.txt.new w]
    puts $channel [join $::figures \n]
    close $channel
    file rename -force $::work_dir/$name.txt.new $::work_dir/$name.txt
}

# ------------------------------------------------------------------------------
# Port timing
# ------------------------------------------------------------------------------

# Every data input is driven and every output strobed at the clk_core port
# with no delay and no uncertainty, so that the setup requirement of an input
# is the period less its setup slack, its hold requirement is its negated
# hold slack, and an output's clock-to-output is the period less its setup
# slack (late) or its hold slack (early). The forwarded clock's insertion is
# its arrival at the port.
proc measure_ports {tag prefix names period} {
    set clock [get_clocks clk_core]
    set_clock_uncertainty 0 [all_clocks]
    foreach name $names {
        set port [get_ports $prefix$name]
        if {[get_property $port direction] eq "input"} {
            foreach other [all_clocks] { unset_input_delay -clock $other $port }
            set_input_delay 0 -clock $clock $port
        } elseif {$name ne "clk_reg"} {
            foreach other [all_clocks] { unset_output_delay -clock $other $port }
            set_output_delay 0 -clock $clock $port
        }
    }
    foreach name $names {
        set port [get_ports $prefix$name]
        set input [expr {[get_property $port direction] eq "input"}]
        if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} continue
        # The report goes to a global variable, since with_output_to_variable
        # sets its variable outside a procedure.
        if {$name eq "clk_reg"} {
            with_output_to_variable ::arrivals [list report_arrival -digits 3 $port]
            set arrivals $::arrivals
            set falling [expr {[get_property [get_clocks ${prefix}clk_reg] period] / 2}]
            if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
                figure $tag $name insertion_rise_early $early
                figure $tag $name insertion_rise_late $late
            }
            if {[regexp {v\) r \S+ f ([-0-9.]+):([-0-9.]+)} $arrivals -> early late]} {
                figure $tag $name insertion_fall_early [expr {$early - $falling}]
                figure $tag $name insertion_fall_late [expr {$late - $falling}]
            }
            continue
        }
        set late  [get_property $port slack_max]
        set early [get_property $port slack_min]
        if {[string is double -strict $late] && abs($late) < 1e6} {
            figure $tag $name [expr {$input ? "setup" : "output_late"}] [expr {$period - $late}]
        }
        if {[string is double -strict $early] && abs($early) < 1e6} {
            figure $tag $name [expr {$input ? "hold" : "output_early"}] [expr {$input ? -$early : $early}]
        }
    }
}

# ------------------------------------------------------------------------------
# Model: abstract and Liberty view, two instances
# ------------------------------------------------------------------------------

if {$side eq "model"} {
    set corner $::env(READBACK_CORNER)
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $views/$design.lef
    read_liberty $::env(READBACK_LIB)
    read_verilog [file join [file dirname [info script]] handoff_pair.v]
    link_design ${design}_pair

    # Abstract: pins on their edge and layer, supplies on M8 and M9, and
    # obstructions over the outline on M1 to M7 alone
    set master [[ord::get_db] findMaster $design]
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    figure outline $width $height
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set layers {}
        set sides {}
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                lappend layers [[$box getTechLayer] getName]
                if {[$box xMin] == 0} { lappend sides west }
                if {[$box xMax] == [$master getWidth]} { lappend sides east }
                if {[$box yMin] == 0} { lappend sides south }
                if {[$box yMax] == [$master getHeight]} { lappend sides north }
            }
        }
        set layers [lsort -unique $layers]
        if {[$mterm getSigType] in {POWER GROUND}} {
            figure supply $name [join $layers ,]
            continue
        }
        set edge [edge_of $name]
        set layer [expr {$edge in {west east} ? $::pin_hor_layer : $::pin_ver_layer}]
        figure lef_pin $name [expr {$edge ne "" && $edge in $sides && $layers eq [list $layer] ? "ok" : "off:[join $layers ,]:[join [lsort -unique $sides] ,]"}]
    }
    set blocked {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        if {[$box xMin] == 0 && [$box yMin] == 0 && [$box xMax] == [$master getWidth] && [$box yMax] == [$master getHeight]} {
            lappend blocked $layer
        } else {
            lappend blocked $layer:part
        }
    }
    figure obstructions [join [lsort -unique $blocked] ,]

    foreach pin [get_lib_pins -of_objects [get_lib_cells */$design]] {
        figure lib_pin [get_name $pin]
    }

    # Clock period and port loads from the hand-off constraints
    set sdc [read_file $views/${design}_func.sdc]
    if {![regexp {create_clock -name clk_core -period ([0-9.]+)} $sdc -> period]} {
        error "no clk_core period in ${design}_func.sdc"
    }
    if {![regexp {create_generated_clock -name clk_reg .*-divide_by (\d+) } $sdc -> divide]} {
        error "no clk_reg in ${design}_func.sdc"
    }
    create_clock -name clk_core -period $period [get_ports clk_core]
    set_propagated_clock [get_clocks clk_core]
    set names [lmap pin [get_pins u_rx0/*] { get_property $pin lib_pin_name }]
    foreach instance {rx0 rx1} {
        create_generated_clock -name ${instance}_clk_reg -source [get_ports clk_core] -divide_by $divide \
            [get_ports ${instance}_clk_reg]
        foreach {match load name} [regexp -all -inline {set_load -pin_load ([0-9.]+) \[get_ports \{(\S+)\}\]} $sdc] {
            set_load $load [get_ports ${instance}_$name]
        }
        foreach {match value name} [regexp -all -inline {set_case_analysis (\d) \[get_ports \{(\S+)\}\]} $sdc] {
            set_case_analysis $value [get_ports ${instance}_$name]
        }
    }
    foreach instance {rx0 rx1} {
        measure_ports $instance ${instance}_ [lsearch -all -inline -not -regexp $names {^(clk_core|scan_clk)$}] $period
    }
    write_figures model_$corner
}

# ------------------------------------------------------------------------------
# Flat: final database with the hand-off SPEF
# ------------------------------------------------------------------------------

# The mode's SDC without driving cells, read as before the tree so that the
# port delays count from the clock port, as the model's arcs do. The reset
# inputs lose their latency-free bound, which the model cannot carry and
# the hand-off constraints keep, and are then timed as plain setup.
if {$side eq "flat"} {
    set corner $::env(READBACK_CORNER)
    set ::flow_scan_free 0
    read_libraries $corner
    read_layouts
    read_def $::env(READBACK_DEF)
    read_sdc $::env(READBACK_SDC)
    set_propagated_clock [all_clocks]
    read_spef $views/${design}_$corner.spef
    unset_path_exceptions -setup -from [get_ports rst_*_n]

    set block [ord::get_db_block]
    set names {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    foreach name $names { figure port $name }
    set physical 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_WELLTAP}} { incr physical }
    }
    figure instances [llength [$block getInsts]] $physical

    set period [get_property [get_clocks clk_core] period]
    measure_ports flat "" [lsearch -all -inline -not -regexp $names {^(clk_core|scan_clk)$}] $period
    write_figures flat_$corner
}

# ------------------------------------------------------------------------------
# Netlists and constraints
# ------------------------------------------------------------------------------

# The simulation netlist takes the func constraints, and the netlist for LVS,
# with its fill, tap and supply connections, takes the shift constraints.
if {$side eq "netlist"} {
    set form $::env(READBACK_FORM)
    read_layouts
    read_libraries slow
    set netlist [dict get {simulation {} lvs _lvs} $form]
    set mode    [dict get {simulation func lvs shift} $form]
    read_verilog $views/$design$netlist.v
    link_design $design
    figure netlist $form [llength [get_cells *]]
    read_sdc $views/${design}_$mode.sdc
    figure sdc $mode [lsort [lmap clock [all_clocks] { get_name $clock }]]
    write_figures netlist_$form
}

# ------------------------------------------------------------------------------
# Comparison
# ------------------------------------------------------------------------------

# A port figure of the model may differ from the flat one by at most 5 ps.
# Both rest on one extraction, so what is left is the model's table
# interpolation and the two timers, which differ by up to 3 ps here. 5 ps is
# half the 10 ps hold uncertainty of the constraints, so an error within it
# leaves the chip at least half of that margin.
set tolerance 5.0

proc load_figures {name} {
    set path $::work_dir/$name.txt
    if {![file exists $path]} {
        fail figures "$name.txt is missing: its session did not finish"
        return {}
    }
    return [split [string trim [read_file $path]] \n]
}

set failures 0
proc fail {item message} {
    puts "FAIL $item $message"
    incr ::failures
}

# Worst of a kind over a group: the latest requirement or output, the
# earliest early output and insertion.
proc worst {kind values} {
    if {[string match *early $kind]} { return [tcl::mathfunc::min {*}$values] }
    return [tcl::mathfunc::max {*}$values]
}

if {$side eq "compare"} {
    set instances {0 0}
    set outline {0 0}
    set table [list [format "%-6s %-12s %-22s %5s %10s %10s %8s" corner group figure ports flat_ps model_ps diff_ps]]
    foreach corner {slow fast} {
        set flat  {}
        set model {}
        set ports {}
        set lef_pins {}
        set lib_pins {}
        set supplies {}
        set obstructions ""
        foreach line [load_figures flat_$corner] {
            switch [lindex $line 0] {
                port      { lappend ports [lindex $line 1] }
                instances { set instances [lrange $line 1 2] }
                flat      { dict set flat [lrange $line 1 2] [lindex $line 3] }
            }
        }
        foreach line [load_figures model_$corner] {
            switch [lindex $line 0] {
                outline      { set outline [lrange $line 1 2] }
                lef_pin      { dict set lef_pins [lindex $line 1] [lindex $line 2] }
                lib_pin      { lappend lib_pins [lindex $line 1] }
                supply       { dict set supplies [lindex $line 1] [lindex $line 2] }
                obstructions { set obstructions [lindex $line 1] }
                rx0 - rx1    { dict set model [lindex $line 0] [lrange $line 1 2] [lindex $line 3] }
            }
        }
        if {![llength $ports] || ![dict size $model]} continue

        # Ports in the abstract and the Liberty view
        foreach port $ports {
            if {![dict exists $lef_pins $port]} {
                fail port "$corner $port is not in the abstract"
            } elseif {[dict get $lef_pins $port] ne "ok"} {
                fail abstract "$corner $port is off its edge or layer: [dict get $lef_pins $port]"
            }
            if {$port ni $lib_pins} { fail port "$corner $port is not in the Liberty view" }
        }
        foreach name {VDD VSS} {
            if {![dict exists $supplies $name] || [dict get $supplies $name] ne "M8,M9"} {
                fail abstract "$corner $name is not on M8 and M9 alone"
            }
        }
        if {$obstructions ne "M1,M2,M3,M4,M5,M6,M7"} {
            fail abstract "$corner obstructions are $obstructions, not the outline on M1 to M7"
        }

        # Port figures, each instance against flat
        set groups {}
        dict for {key value} $flat {
            foreach instance {rx0 rx1} {
                if {![dict exists $model $instance $key]} {
                    fail arc "$corner $instance [join $key] is missing from the model"
                    continue
                }
                set difference [expr {[dict get $model $instance $key] - $value}]
                if {abs($difference) > $tolerance} {
                    fail difference [format "%s %s %s model %.1f ps, flat %.1f ps" $corner $instance [join $key] \
                        [dict get $model $instance $key] $value]
                }
                dict lappend groups [list [port_group [lindex $key 0]] [lindex $key 1]] \
                    [list $value [dict get $model $instance $key] $difference]
            }
        }
        foreach instance {rx0 rx1} {
            if {![dict exists $model $instance]} { fail arc "$corner $instance has no figures"; continue }
            dict for {key value} [dict get $model $instance] {
                if {![dict exists $flat $key]} { fail arc "$corner $instance [join $key] is in the model but not in flat timing" }
            }
        }
        foreach key [lsort [dict keys $groups]] {
            lassign $key group kind
            set rows [dict get $groups $key]
            set largest [lindex [lsort -real -decreasing -index 0 [lmap row $rows { list [expr {abs([lindex $row 2])}] [lindex $row 2] }]] 0 1]
            lappend table [format "%-6s %-12s %-22s %5d %10.1f %10.1f %8.1f" $corner $group $kind [expr {[llength $rows] / 2}] \
                [worst $kind [lmap row $rows { lindex $row 0 }]] [worst $kind [lmap row $rows { lindex $row 1 }]] $largest]
        }
    }

    # Netlists, constraints and layout
    foreach line [concat [load_figures netlist_simulation] [load_figures netlist_lvs] [load_figures gds]] {
        lassign $line kind name value
        switch $kind {
            netlist {
                set expected [expr {$name eq "lvs" ? [lindex $instances 0] : [lindex $instances 0] - [lindex $instances 1]}]
                if {$value != $expected} { fail netlist "$name netlist has $value instances, the layout $expected" }
                puts "info netlist $name, $value instances"
            }
            sdc {
                set expected [dict get {func {clk_core clk_reg} shift scan_clk} $name]
                if {[lrange $line 2 end] ne $expected} { fail sdc "$name defines [lrange $line 2 end], not $expected" }
                puts "info sdc $name, clocks [lrange $line 2 end]"
            }
            gds {
                lassign [lrange $line 1 end] top width height
                if {$top ne $design} { fail gds "top cell is $top" }
                if {$width > [lindex $outline 0] + 0.001 || $height > [lindex $outline 1] + 0.001} {
                    fail gds "extent $width x $height um exceeds the outline [join $outline { x }] um"
                }
                puts "info gds top $top, $width x $height um"
            }
        }
    }

    set report [open $work_dir/readback.rpt w]
    puts $report "# Port timing of the hand-off model against flat timing, func, tolerance $tolerance ps"
    puts $report [join $table \n]
    close $report
    puts [join $table \n]
    if {$failures} {
        puts "FAIL handoff_readback $failures problems"
        exit 1
    }
    puts "PASS handoff_readback views read back, model within $tolerance ps of flat at both corners"
}
