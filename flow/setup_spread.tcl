# ------------------------------------------------------------------------------
# setup_spread.tcl   Setup slack of a repair stage against the sign-off
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] settings.tcl]

proc input {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { error "setup_spread: $name is not set" }
    return $::env($name)
}

proc readable {file} {
    if {![file readable $file]} { error "setup_spread: cannot read $file" }
    return $file
}

set view     [input SPREAD_VIEW]
set database [readable [input SPREAD_DB]]
set sdc      [readable [input FUNC_SDC]]
set limit    [expr {[info exists ::env(SPREAD_LIMIT)] ? $::env(SPREAD_LIMIT) : 150}]
if {$view ni {signoff placement tree global_routes}} {
    error "setup_spread: SPREAD_VIEW is $view, not signoff, placement, tree or global_routes"
}
if {$view ne "signoff"} { set signoff_table [readable [input SPREAD_SIGNOFF]] }

# ------------------------------------------------------------------------------
# Ends
# ------------------------------------------------------------------------------

proc end_name {pin} {
    expr {[get_property $pin is_port] ? "port:[get_name $pin]" : [get_full_name $pin]}
}

# Setup repair works on register data pins and output ports. Macro pins and
# gate enables are counted but not compared.
proc end_kind {name} {
    if {[string match port:* $name]} { return output }
    set slash [string last / $name]
    set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} { error "setup_spread: no instance for $name" }
    set master [$inst getMaster]
    if {[$master isBlock]} { return macro }
    if {[string match ICG* [$master getName]]} { return gate }
    if {[$master isSequential] && [string range $name [expr {$slash + 1}] end] eq "D"} { return D }
    return other
}

# Worst setup slack of every end at the slow corner (ps)
proc end_slacks {} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 100000000 -endpoint_path_count 1] {
        set name  [end_name [get_property $path endpoint]]
        set slack [expr {[$path slack] * 1e12}]
        if {![dict exists $slacks $name] || $slack < [dict get $slacks $name]} { dict set slacks $name $slack }
    }
    if {[dict size $slacks] == 0} { error "setup_spread: no setup paths in [file tail $::database]" }
    return $slacks
}

proc least {slacks} { tcl::mathfunc::min {*}[dict values $slacks] }

proc percentile {values share} {
    set values [lsort -real $values]
    lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]
}

# ------------------------------------------------------------------------------
# Sign-off view
# ------------------------------------------------------------------------------

# The final layout on the sign-off's slow extraction, timed as the sign-off
# times it, in a session held against the sign-off (PNR_SIGNOFF_RUN). The
# parasitics are read again after the constraints, because the port budgets
# count from the mean register arrival on these wires.
if {$view eq "signoff"} {
    set spef  [readable [input SPREAD_SPEF]]
    set table [input SPREAD_TABLE]
    set ::flow_scan_free 0
    set ::clock_tree_built 1
    read_libraries slow
    read_db $database
    source $platform/setRC.tcl
    read_spef $spef
    read_sdc $sdc
    read_spef $spef

    set slacks [end_slacks]
    set kinds [dict create]
    set compared 0
    set out [open $table w]
    puts $out "worst [format %.3f [least $slacks]]"
    dict for {name slack} $slacks {
        if {$slack >= $limit} continue
        set kind [end_kind $name]
        dict incr kinds $kind
        if {$kind in {D output}} {
            puts $out [format "end %s %s %.3f" $name $kind $slack]
            incr compared
        }
    }
    close $out
    if {$compared == 0} { error "setup_spread: no register or output end under $limit ps" }
    puts [format "setup_spread: sign-off view of %s on %s, worst %.2f ps, ends under %s ps by kind: %s" \
        [file tail $database] [file tail $spef] [least $slacks] $limit [lsort -stride 2 -index 0 $kinds]]
    exit
}

# ------------------------------------------------------------------------------
# Stage view
# ------------------------------------------------------------------------------

# Each view is timed as its repair step times it, in the layout steps' own
# session (PNR_RUN): ideal clocks on the placement estimate after placement,
# propagated clocks after the tree, where the constraints are read again on
# the estimate, and the route step's global routes.
set ::clock_tree_built [expr {$view ne "placement"}]
load_stage $database
if {$view eq "placement"} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
} elseif {$view eq "tree"} {
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    estimate_parasitics -placement
    read_sdc $sdc
    estimate_parasitics -placement
} else {
    set_routing_layers -signal $signal_layers -clock $trunk_layers
    global_route
    estimate_parasitics -global_routing
}
set stage [end_slacks]

# ------------------------------------------------------------------------------
# Spread
# ------------------------------------------------------------------------------

set signoff [dict create]
set file [open $signoff_table]
while {[gets $file line] >= 0} {
    switch [lindex $line 0] {
        worst   { set signoff_worst [lindex $line 1] }
        end     { dict set signoff [lindex $line 1] [lrange $line 2 3] }
        default { error "setup_spread: unknown line in $signoff_table: $line" }
    }
}
close $file
if {![info exists signoff_worst] || [dict size $signoff] == 0} { error "setup_spread: $signoff_table holds no sign-off view" }

# Spread is the sign-off's slack less the stage's, so a negative spread is an
# end that the stage reads better than the sign-off does.
set rows {}
set spread {}
set missing {}
dict for {name entry} $signoff {
    lassign $entry kind slack
    if {$slack >= $limit} continue
    if {![dict exists $stage $name] || ![string is double -strict [dict get $stage $name]]} {
        lappend missing $name
        continue
    }
    set stage_slack [dict get $stage $name]
    lappend spread [expr {$slack - $stage_slack}]
    lappend rows [list $name $kind $slack $stage_slack [lindex $spread end]]
}
if {[llength $missing]} {
    error "setup_spread: [llength $missing] sign-off ends not timed in [file tail $database], first [lindex $missing 0]"
}
if {[llength $rows] == 0} { error "setup_spread: no sign-off end under $limit ps" }

if {[info exists ::env(SPREAD_TABLE)] && $::env(SPREAD_TABLE) ne ""} {
    set out [open $::env(SPREAD_TABLE) w]
    puts $out "# end kind signoff_ps stage_ps spread_ps"
    foreach row [lsort -real -index 2 $rows] { puts $out [format "%s %s %.2f %.2f %.2f" {*}$row] }
    close $out
}

set first [lindex [lsort -real -index 2 $rows] 0]
puts [format "setup_spread: %s, %s view: worst %.2f ps, sign-off worst %.2f ps, worst-path spread %.2f ps" \
    [file tail $database] $view [least $stage] $signoff_worst [expr {$signoff_worst - [least $stage]}]]
puts [format "setup_spread: sign-off worst end %s, %.2f ps at sign-off, %.2f ps in the view" \
    [lindex $first 0] [lindex $first 2] [lindex $first 3]]
puts [format "setup_spread: %d ends under %s ps, spread (ps): least %.2f, 5 %% %.2f, 10 %% %.2f, 25 %% %.2f, median %.2f" \
    [llength $spread] $limit [percentile $spread 0] [percentile $spread 0.05] [percentile $spread 0.1] \
    [percentile $spread 0.25] [percentile $spread 0.5]]
