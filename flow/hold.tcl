# ------------------------------------------------------------------------------
# hold.tcl   Hold repair after the tree, by corner and mode
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

# With both corners loaded, a divided clock takes the slow latency up to its
# divider at the fast corner too, which hides hold misses from the divided
# clocks and invents others into them. Each corner is therefore repaired in
# a session of its own, and so is each mode: in shift the divided trees lose
# the divider delay, so paths from them into clk_core registers get shorter
# against their clock.
set corner $::env(HOLD_CORNER)

# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the wires are
# estimated first, as at sign-off.
set ::clock_tree_built 1
read_libraries $corner
read_db $::env(HOLD_IN)
source $platform/setRC.tcl
estimate_parasitics -placement
read_sdc $::env(HOLD_SDC)

set_dont_use $dont_use_cells
set_dont_use $lvt_only_cells
# The kit's hold buffers serve hold repair alone.
unset_dont_use [get_lib_cells $hold_cells]

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -min
# Tester inputs of shift are repaired against a later arrival, by the
# port margin of the settings.
if {$::env(HOLD_MODE) eq "shift"} {
    set tester_inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![string match rst_*_n [get_name $port]]} { lappend tester_inputs $port }
    }
    set_input_delay {*}[at_mean_arrival scan_clk] -min [expr {-$shift_port_margin}] $tester_inputs
}

# In shift, a path from one tree into another gains skew from the estimate
# to extraction, so the registers that capture such paths get extra hold
# uncertainty on their clock pins.
if {$::env(HOLD_MODE) eq "shift"} {
    set tree_of [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isSequential]} {
            dict set tree_of [string map {\\ {}} [$inst getName]] [clock_root $inst]
        }
    }
    set crossing_pins {}
    foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max [expr {$hold_margin + $shift_tree_margin}]] {
        set start [get_full_name [get_property $path startpoint]]
        set end   [get_full_name [get_property $path endpoint]]
        set start [string range $start 0 [expr {[string last / $start] - 1}]]
        set end   [string range $end 0 [expr {[string last / $end] - 1}]]
        if {![dict exists $tree_of $start] || ![dict exists $tree_of $end]} continue
        if {[dict get $tree_of $start] eq [dict get $tree_of $end]} continue
        lappend crossing_pins [get_pins [string map {[ \\[ ] \\]} $end]/CLK]
    }
    if {[llength $crossing_pins]} {
        set_clock_uncertainty -hold [expr {$shift_hold_uncertainty + $shift_tree_margin}] $crossing_pins
    }
    puts "hold: [llength $crossing_pins] registers capture paths between trees"
}
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent

# In shift, clk_reg carries scan_clk itself and is timed against the mean
# arrival at the registers, so it has to leave after them. Repair adds
# nothing on a clock path, so buffers go ahead of the port one at a time.
if {$::env(HOLD_MODE) eq "shift"} {
    set port_term [[ord::get_db_block] findBTerm $forwarded_clock]
    for {set count 0} {$count < 16} {incr count} {
        estimate_parasitics -placement
        set path [lindex [find_timing_paths -to [get_ports $forwarded_clock] -path_delay min] 0]
        if {$path eq "" || [get_property $path slack] >= $hold_margin} break
        insert_buffer -net [[$port_term getNet] getName] -buffer_cell $forwarded_delay_buffer \
            -buffer_name ${forwarded_clock}_delay$count -net_name ${forwarded_clock}_late$count
    }
    puts "hold: $count buffers ahead of $forwarded_clock"
}
detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------------------
# Reports and save
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay min -format end -group_path_count 3
report_design_area

write_db $::env(HOLD_OUT)
write_def [file rootname $::env(HOLD_OUT)].def
