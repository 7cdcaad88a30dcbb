# ------------------------------------------------------------------------------
# eco_guard.tcl   Setup guard for the hold ECO: func paths near their limit
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# The hold ECO runs one mode at the fast corner, so it cannot see the setup
# slack of func at the slow corner. This session, func at the slow corner on
# the extracted wires of the same routed database, lists every net and cell
# on a path whose setup slack is under eco_setup_guard. The ECO sessions
# leave those nets and cells alone and repair hold on the other branches.
set ::clock_tree_built 1
read_libraries slow
read_db $::env(ECO_IN)
read_sdc $::env(FUNC_SDC)
source $platform/setRC.tcl

set spef [file rootname $::env(ECO_GUARD)].spef
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $spef
read_spef $spef
report_worst_slack -max

set nets  [dict create]
set insts [dict create]
set ends  [find_timing_paths -path_delay max -slack_max $eco_setup_guard \
               -group_path_count 1000000 -endpoint_path_count 1]
foreach path_end $ends {
    foreach point [get_property $path_end points] {
        set pin  [get_property $point pin]
        set net  [get_nets -quiet -of_objects $pin]
        if {$net ne ""} { dict set nets [[sta::sta_to_db_net $net] getName] 1 }
        # A port has a net but no cell of its own.
        if {[get_property $pin is_port]} continue
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell ne ""} { dict set insts [[sta::sta_to_db_inst $cell] getName] 1 }
    }
}

# The func setup slack of every end under eco_end_budget, by which the hold
# ECO judges how many buffers of its own an end can take.
set budget_ends [find_timing_paths -path_delay max -slack_max $eco_end_budget \
                     -group_path_count 1000000 -endpoint_path_count 1]

set out [open $::env(ECO_GUARD) w]
foreach path_end $budget_ends {
    puts $out "end [format %.1f [get_property $path_end slack]] [get_full_name [get_property $path_end endpoint]]"
}
foreach name [dict keys $nets]  { puts $out "net $name" }
foreach name [dict keys $insts] { puts $out "inst $name" }
close $out
puts "eco guard: [llength $budget_ends] endpoints under $eco_end_budget ps, [llength $ends] under $eco_setup_guard ps, [dict size $nets] nets and [dict size $insts] cells held"
