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

set before [dict create]
foreach inst [$block getInsts] { dict set before [$inst getName] 1 }

global_route -start_incremental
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

write_db $::env(ECO_OUT)
write_def [file rootname $::env(ECO_OUT)].def
