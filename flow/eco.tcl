# ------------------------------------------------------------------------------
# eco.tcl   Hold repair and router clean-up on the routed database
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# One session for each corner and mode, as in hold.tcl: the timer then
# sees one corner's clock latency. The placement estimate before routing
# leaves skew between the trees that only extraction shows, so hold is
# repaired here on the extracted wires. Extraction needs a routed layout
# with no shorts or opens, which the route stage leaves.
set corner $::env(ECO_CORNER)
set mode   $::env(ECO_MODE)

set ::clock_tree_built 1
read_libraries $corner
read_db $::env(ECO_IN)

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
# The kit's hold buffers serve hold repair alone.
unset_dont_use [get_lib_cells $hold_cells]

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Sign-off parasitics
# ------------------------------------------------------------------------------

# The layout tool's own extraction reads about 14 % more wire capacitance
# than the sign-off's, which put shift hold up to 5 ps better here than at
# sign-off on pd-12. The sign-off's extraction is therefore run on a DEF of
# the layout: OpenROAD's extractor with the kit's rules, their first model
# and the via resistances of setRC.tcl. Its SPEF equals the sign-off's net
# for net.
set flow_dir [file dirname [file normalize [info script]]]

proc signoff_parasitics {def spef} {
    set script [file rootname $spef].extract.tcl
    set out [open $script w]
    puts $out "source $::flow_dir/settings.tcl"
    puts $out "read_libraries $::corner"
    puts $out "read_layouts"
    puts $out "read_def $def"
    puts $out "source \$platform/setRC.tcl"
    puts $out "define_process_corner -ext_model_index 0 $::corner"
    puts $out "extract_parasitics -ext_model_file \$platform/rcx_patterns.rules"
    puts $out "write_spef $spef"
    close $out
    # The layout tool's own settings are not OpenROAD's, so the child session
    # goes without them.
    exec env -u PNR_TOOL_SETUP openroad -no_init -no_splash -threads $::threads -exit $script \
        >& [file rootname $spef].extract.log
    read_spef $spef
}

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read. The parasitics therefore
# come first, as at sign-off, and are read again after the constraints,
# since the loads that these set reach the timer only then.
set spef_in [file rootname $::env(ECO_IN)].spef
signoff_parasitics [file rootname $::env(ECO_IN)].def $spef_in
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl
read_spef $spef_in

puts "eco: before repair"
report_worst_slack -min
report_worst_slack -max

# ------------------------------------------------------------------------------
# Hold on extracted wires
# ------------------------------------------------------------------------------

# Nets and cells on func paths near their setup limit at the slow corner
# (eco_guard.tcl) are held, so that hold buffers go on other branches. The
# hold is taken off again before the database is saved, from these objects
# alone: the tree step's held nets and cells keep theirs.
set held {}
set func_slack [dict create]
set guard [open $::env(ECO_GUARD)]
foreach line [split [read $guard] "\n"] {
    set space [string first " " $line]
    if {$space < 0} continue
    set kind [string range $line 0 [expr {$space - 1}]]
    set name [string range $line [expr {$space + 1}] end]
    if {$kind eq "end"} {
        set space [string first " " $name]
        dict set func_slack [string range $name [expr {$space + 1}] end] [string range $name 0 [expr {$space - 1}]]
        continue
    }
    set object [expr {$kind eq "net" ? [$block findNet $name] : [$block findInst $name]}]
    if {$object eq "NULL" || [$object isDoNotTouch]} continue
    $object setDoNotTouch 1
    lappend held $object
}
close $guard
puts "eco: [llength $held] nets and cells held for setup"

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental

# Ends under the hold margin first get buffers of their own, right before
# the end's pin, so that no net that other ends share is slowed. An end
# takes one only while its func setup slack at the slow corner, less the
# slow delay of each buffer, stays above eco_setup_floor. Ends left over,
# and ports, go to the repair below.
set own_buffers [dict create]
for {set round 1} {$round <= $eco_own_rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
                  -group_path_count 1000000 -endpoint_path_count 1]
    set count 0
    foreach path_end $ends {
        set pin  [get_property $path_end endpoint]
        set name [get_full_name $pin]
        if {[string first / $name] < 0} continue
        # A register held for setup takes no buffer at its pins; the repair
        # below serves its end on other branches.
        set inst [$block findInst [string map {\\ {}} [string range $name 0 [expr {[string last / $name] - 1}]]]]
        if {$inst ne "NULL" && [$inst isDoNotTouch]} continue
        set used  [expr {[dict exists $own_buffers $name] ? [dict get $own_buffers $name] : 0}]
        set slack [expr {[dict exists $func_slack $name] ? [dict get $func_slack $name] : 1e6}]
        if {$slack - $eco_buffer_cost * ($used + 1) < $eco_setup_floor} continue
        insert_buffer -buffer_cell $eco_hold_buffer -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        dict set own_buffers $name [expr {$used + 1}]
        incr count
    }
    puts "eco: round $round, [llength $ends] ends under the hold margin, $count own buffers"
    if {$count == 0} break
}

# In shift, clk_reg carries scan_clk and is timed against the mean register
# arrival. The repair adds nothing on a clock path, so buffers go ahead of
# the port one at a time, as in hold.tcl.
if {$mode eq "shift"} {
    set port_term [$block findBTerm $forwarded_clock]
    for {set count 0} {$count < 16} {incr count} {
        set path [lindex [find_timing_paths -to [get_ports $forwarded_clock] -path_delay min] 0]
        if {$path eq "" || [get_property $path slack] >= $eco_hold_margin} break
        insert_buffer -net [[$port_term getNet] getName] -buffer_cell $forwarded_delay_buffer \
            -buffer_name ${forwarded_clock}_eco_delay$count -net_name ${forwarded_clock}_eco_late$count
    }
    puts "eco: $count buffers ahead of $forwarded_clock"
}

# With a margin of zero or more, the repair also pads every end that meets
# it narrowly, against coupling that the sign-off does not time (2,520
# buffers at ends with no miss in pd-12). The margin is therefore carried
# as hold uncertainty, on top of the constraints' own 10 ps in both modes
# (shift_hold_uncertainty), and the repair aims just under zero.
set left [find_timing_paths -path_delay min -slack_max $eco_hold_margin \
              -group_path_count 1000000 -endpoint_path_count 1]
puts "eco: [llength $left] ends under the hold margin for the repair"
if {[llength $left]} {
    set_clock_uncertainty -hold [expr {$shift_hold_uncertainty + $eco_hold_margin}] [all_clocks]
    repair_timing -hold -hold_margin -0.01 -max_buffer_percent $eco_buffer_percent
    set_clock_uncertainty -hold $shift_hold_uncertainty [all_clocks]
}

# Only the new cells move: the others stay locked while they are legalized.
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
puts "eco: [llength $new_insts] hold buffers"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

# The nets of the new buffers lose their wires and are routed again.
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
puts "eco: [dict size $rerouted] nets routed again"
global_route -end_incremental
global_connect

set violations [detailed_route_clean [file rootname $::env(ECO_OUT)]_drc.rpt]
puts "eco: $violations violations after detailed route"

# ------------------------------------------------------------------------------
# Save and reports
# ------------------------------------------------------------------------------

foreach object $held { $object setDoNotTouch 0 }
write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def

signoff_parasitics [file rootname $::env(ECO_OUT)].def [file rootname $::env(ECO_OUT)].spef
puts "eco: after repair, on the sign-off's extraction"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -format end -group_path_count 3
