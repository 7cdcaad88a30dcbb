# ------------------------------------------------------------------------------
# hold_count.tcl   Hold buffers by step and clock pair
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

set mode     $::env(COUNT_MODE)
set corner   $::env(COUNT_CORNER)
set database [expr {[info exists ::env(COUNT_DB)] ? $::env(COUNT_DB) : "$build_dir/final.odb"}]
set spef     [expr {[info exists ::env(COUNT_SPEF)] ? $::env(COUNT_SPEF) : ""}]
set sdc      [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

# ------------------------------------------------------------------------------
# Step of each buffer
# ------------------------------------------------------------------------------

# Stage databases in flow order, with the mode and corner that their hold
# repair timed. A buffer belongs to the first database that holds it.
set stages {
    5_place     place  func  both
    6_tree      tree   func  both
    6_hold_1    hold   func  fast
    6_hold_2    hold   shift fast
    6_hold_3    hold   func  slow
    6_cts       hold   shift slow
    7_route     route  func  both
    7_eco_shift eco    shift fast
    7_eco       eco    func  fast
}

proc is_hold_buffer {name} {
    regexp "^(hold|eco_hold|${::forwarded_clock}_delay|${::forwarded_clock}_eco_delay)\[0-9\]+\$" $name
}

set step_of [dict create]
foreach {stage step step_mode step_corner} $stages {
    read_db $build_dir/$stage.odb
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[is_hold_buffer $name] && ![dict exists $step_of $name]} {
            dict set step_of $name [list $step $step_mode $step_corner]
        }
    }
    ord::clear
}

# ------------------------------------------------------------------------------
# Timing of the final layout
# ------------------------------------------------------------------------------

# Timed as the sign-off times each mode, with scan_en held at 0 in func.
# The parasitics go ahead of the constraints, since the port budgets count
# from the register nearest the mean clock arrival.
set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $database
source $platform/setRC.tcl
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }
read_sdc $sdc
if {$spef ne ""} { read_spef $spef } else { estimate_parasitics -placement }

set block [ord::get_db_block]
set tree_of [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential]} {
        set root [clock_root $inst]
        dict set tree_of [string map {\\ {}} [$inst getName]] \
            [expr {$root eq "" ? "divider" : [string map {u_mux_ {}} $root]}]
    }
}

proc instance_of {pin} {
    set name [get_full_name $pin]
    string range $name 0 [expr {[string last / $name] - 1}]
}

# Launch and capture side of a path: the clock in func, the tree in shift,
# where scan_clk drives all three; "port" for a port.
proc side {path point} {
    set pin [get_property $path $point]
    if {[get_property $pin is_port]} { return port }
    if {$::mode eq "shift"} {
        set inst [instance_of $pin]
        return [expr {[dict exists $::tree_of $inst] ? [dict get $::tree_of $inst] : "other"}]
    }
    set clock [get_property $path [expr {$point eq "startpoint" ? "startpoint_clock" : "endpoint_clock"}]]
    expr {$clock eq "" ? "none" : [get_name $clock]}
}

# ------------------------------------------------------------------------------
# Pairs
# ------------------------------------------------------------------------------

# Each buffer counts on the worst hold path through it in this mode.
set counts [dict create]
set totals [dict create]
dict for {name step} $step_of {
    if {[$block findInst $name] eq "NULL"} continue
    dict incr totals $step
    if {[lindex $step 1] ne $mode} continue
    set input [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    set path [lindex [find_timing_paths -path_delay min -through $input] 0]
    set pair [expr {$path eq "" ? "untimed" : "[side $path startpoint]>[side $path endpoint]"}]
    dict incr counts [list {*}$step $pair]
}

set worst [lindex [find_timing_paths -path_delay min -sort_by_slack] 0]
puts [format "worst hold slack, %s at the %s corner: %.2f ps at %s" $mode $corner \
    [get_property $worst slack] [get_full_name [get_property $worst endpoint]]]
puts "hold buffers: step, mode and corner of the repair that added them, total"
dict for {step count} $totals {
    puts [format "  %-6s %-6s %-5s %6d" {*}$step $count]
}
puts "hold buffers of $mode steps by clock pair, timed in $mode at the $corner corner"
foreach key [lsort [dict keys $counts]] {
    lassign $key step step_mode step_corner pair
    puts [format "  %-6s %-6s %-5s %-22s %6d" $step $step_mode $step_corner $pair [dict get $counts $key]]
}

# ------------------------------------------------------------------------------
# Arrival at crossing registers
# ------------------------------------------------------------------------------

# Registers that launch or capture the worst hold path of an end between two
# trees, with their early and late clock arrival at this corner. Macros and
# the divider registers stay out.
proc clock_pin {inst_name} {
    set inst [$::block findInst $inst_name]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            return [get_pins [string map {[ \\[ ] \\]} $inst_name]/[[$iterm getMTerm] getName]]
        }
    }
}

set crossing [dict create]
foreach path [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
    set launch  [side $path startpoint]
    set capture [side $path endpoint]
    if {$launch eq $capture || "port" in [list $launch $capture]} continue
    foreach point {startpoint endpoint} label [list $launch $capture] {
        set inst [instance_of [get_property $path $point]]
        if {![dict exists $tree_of $inst] || [dict get $tree_of $inst] in {divider other}} continue
        dict set crossing $label $inst [clock_pin $inst]
    }
}
puts "clock arrival at crossing registers, $mode at the $corner corner (ps, early and late)"
dict for {label registers} $crossing {
    set early {}
    set late {}
    dict for {inst clock_pin} $registers {
        lappend early [get_property $clock_pin arrival_min_rise]
        lappend late  [get_property $clock_pin arrival_max_rise]
    }
    puts [format "  %-9s %5d registers  early %6.1f  late %6.1f  (%6.1f to %6.1f)" $label [dict size $registers] \
        [expr {[tcl::mathop::+ {*}$early] / [llength $early]}] [expr {[tcl::mathop::+ {*}$late] / [llength $late]}] \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
}
