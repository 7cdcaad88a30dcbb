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
read_sdc $::env(ECO_SDC)
source $platform/setRC.tcl

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Hold on extracted wires
# ------------------------------------------------------------------------------

# The timer sees the extracted wires only once they pass through a SPEF file.
set spef [file rootname $::env(ECO_OUT)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "eco: before repair"
report_worst_slack -min
report_worst_slack -max

# Nets and cells on func paths near their setup limit at the slow corner
# (eco_guard.tcl) are held, so that hold buffers go on other branches. The
# hold is taken off again before the database is saved.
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
    if {$object eq "NULL"} continue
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

repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent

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
# Reports and save
# ------------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
puts "eco: after repair"
report_worst_slack -min
report_worst_slack -max
report_checks -path_delay min -format end -group_path_count 3

foreach object $held { $object setDoNotTouch 0 }
write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
