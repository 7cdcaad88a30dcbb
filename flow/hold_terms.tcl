# ------------------------------------------------------------------------------
# hold_terms.tcl   Terms of the hold checks that hold buffers serve
# ------------------------------------------------------------------------------

# For each hold buffer of a layout, the end that it serves is found by
# following its output through further hold buffers. The ends are grouped
# by the step that added the buffers, the clock pair and the end pin (D, SI,
# a macro or an output), and a sample of each group is timed at one corner
# in one mode on the given parasitics, with and without the derates. Each
# sampled check is written as its terms: launch and capture clock arrival,
# the common-path pessimism credit, the clock uncertainty, the register's
# hold time, the data path without its hold buffers, the hold buffers'
# delay, the derates' share and the slack without the hold buffers.

source [file join [file dirname [info script]] settings.tcl]

set mode     $::env(TERMS_MODE)
set corner   $::env(TERMS_CORNER)
set database $::env(TERMS_DB)
set spef     $::env(TERMS_SPEF)
set sample   [expr {[info exists ::env(TERMS_SAMPLE)] ? $::env(TERMS_SAMPLE) : 20}]
set stage_dir [file dirname $database]
set sdc      [dict get [dict create func $::env(FUNC_SDC) shift $::env(SHIFT_SDC)] $mode]

proc is_hold_buffer {name} {
    regexp "^(hold|eco_hold|${::forwarded_clock}_delay|${::forwarded_clock}_eco_delay)\[0-9\]+\$" $name
}

# Step of each buffer: the first stage database that holds it.
set stages {
    5_place place 6_tree tree 6_hold_1 hold_func_fast 6_hold_2 hold_shift_fast
    6_hold_3 hold_func_slow 6_cts hold_shift_slow 7_route route 7_eco_shift eco_shift 7_eco eco_func
}
set step_of [dict create]
foreach {stage step} $stages {
    read_db $stage_dir/$stage.odb
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[is_hold_buffer $name] && ![dict exists $step_of $name]} { dict set step_of $name $step }
    }
    ord::clear
}

set ::flow_scan_free 0
set ::clock_tree_built 1
read_libraries $corner
read_db $database
source $platform/setRC.tcl
read_spef $spef
read_sdc $sdc
read_spef $spef
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Ends served by hold buffers
# ------------------------------------------------------------------------------

# End pin of each buffer, and the buffers of each end with their steps.
set buffers_of [dict create]
dict for {name step} $step_of {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    set end ""
    for {set depth 0} {$depth < 64} {incr depth} {
        set output ""
        foreach iterm [$inst getITerms] { if {[$iterm isOutputSignal]} { set output $iterm } }
        set net [$output getNet]
        set sinks [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $sinks] == 0} {
            set end "port:[[lindex [$net getBTerms] 0] getName]"
            break
        }
        set first [lindex $sinks 0]
        if {[llength $sinks] == 1 && [is_hold_buffer [[$first getInst] getName]]} {
            set inst [$first getInst]
            continue
        }
        set end "[[$first getInst] getName]/[[$first getMTerm] getName]"
        break
    }
    if {$end ne ""} { dict lappend buffers_of $end $step }
}

proc pin_kind {end} {
    if {[string match port:* $end]} { return output }
    set inst [$::block findInst [string range $end 0 [expr {[string last / $end] - 1}]]]
    set pin  [string range $end [expr {[string last / $end] + 1}] end]
    if {[[$inst getMaster] isBlock]} { return macro }
    if {[[$inst getMaster] isSequential]} { return $pin }
    return logic
}

proc sta_pin {end} {
    if {[string match port:* $end]} { return [get_ports [string range $end 5 end]] }
    get_pins [string map {[ \\[ ] \\]} $end]
}

proc clock_name {clock} { expr {$clock eq "NULL" || $clock eq "" ? "port" : [get_name $clock]} }

# Hold checks of the ends in this mode, grouped by the step that added most
# of their buffers, the clock pair and the end pin.
set groups [dict create]
dict for {end steps} $buffers_of {
    set counts [dict create]
    foreach step $steps { dict incr counts $step }
    set step [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
    set path [lindex [find_timing_paths -path_delay min -to [sta_pin $end]] 0]
    if {$path eq ""} continue
    set launch [expr {[get_property [get_property $path startpoint] is_port] ? "port" : [clock_name [$path source_clk]]}]
    set pair "$launch>[clock_name [$path target_clk]]"
    dict lappend groups [list $step $pair [pin_kind $end]] [list $end [llength $steps]]
}

# ------------------------------------------------------------------------------
# Terms
# ------------------------------------------------------------------------------

# Terms of the worst hold check at an end. The path's first point is the
# launching register's output, or the input port; the launch clock's arrival
# is that of the register's clock pin, and the rest of the first point's
# arrival is the clock-to-output delay.
proc terms {end} {
    set path [lindex [find_timing_paths -path_delay min -to [sta_pin $end]] 0]
    set points  [$path points]
    set first   [[lindex $points 0] pin]
    set start   [expr {[[lindex $points 0] arrival] * 1e12}]
    set launch  $start
    if {![get_property $first is_port]} {
        set inst [$::block findInst [string range [get_full_name $first] 0 [expr {[string last / [get_full_name $first]] - 1}]]]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ne "CLOCK"} continue
            set clock_pin [get_pins [string map {[ \\[ ] \\]} [$inst getName]]/[[$iterm getMTerm] getName]]
            set launch [get_property $clock_pin arrival_min_rise]
        }
    }
    set capture [expr {[$path target_clk_delay] * 1e12}]
    set crpr    [expr {[$path check_crpr] * 1e12}]
    set hold    [expr {[$path margin] * 1e12}]
    set arrival [expr {[$path data_arrival_time] * 1e12}]
    set slack   [expr {[$path slack] * 1e12}]
    set buffers 0.0
    set count   0
    set previous ""
    foreach point $points {
        set pin [$point pin]
        set name [get_full_name $pin]
        set inst [string range $name 0 [expr {[string last / $name] - 1}]]
        if {$previous ne "" && [is_hold_buffer $inst] && [get_property $pin direction] eq "output"} {
            set buffers [expr {$buffers + ([$point arrival] - $previous) * 1e12}]
            incr count
        }
        set previous [$point arrival]
    }
    list $launch [expr {$start - $launch}] $capture $crpr $hold [expr {$arrival - $start - $buffers}] $buffers $count $slack
}

proc slack_of {end} {
    set path [lindex [find_timing_paths -path_delay min -to [sta_pin $end]] 0]
    expr {[$path slack] * 1e12}
}

proc percentile {values share} {
    set values [lsort -real $values]
    lindex $values [expr {min([llength $values] - 1, int($share * [llength $values]))}]
}

set total_ends 0
dict for {key ends} $groups { incr total_ends [llength $ends] }
puts "ends served by hold buffers in $mode: $total_ends"

# Every end is timed with the derates, then without them (the difference in
# slack is the derates' share), then on the placement estimate that the
# hold steps before routing see, with the derates.
set rows [dict create]
dict for {key ends} $groups {
    foreach entry $ends { dict set rows $key [lindex $entry 0] [terms [lindex $entry 0]] }
}
set all_ends [lsort [lmap path [find_timing_paths -path_delay min -slack_max 50 -group_path_count 1000000 \
    -endpoint_path_count 1] { set pin [get_property $path endpoint]; expr {[get_property $pin is_port] ? "port:[get_name $pin]" : [get_full_name $pin]} }]]
set extracted [dict create]
foreach end $all_ends { dict set extracted $end [slack_of $end] }

unset_timing_derate
dict for {key ends} $rows {
    dict for {end values} $ends { dict set rows $key $end [list {*}$values [slack_of $end]] }
}
read_sdc $sdc
estimate_parasitics -placement
dict for {key ends} $rows {
    dict for {end values} $ends { dict set rows $key $end [list {*}$values [slack_of $end]] }
}
set spread {}
foreach end $all_ends { lappend spread [expr {[slack_of $end] - [dict get $extracted $end]}] }

puts "terms of hold checks, $mode at the $corner corner (ps); derates: slack without them less slack with"
puts "them; unbuffered: slack less the hold buffers' delay; estimate: slack on the placement estimate"
puts "columns: launch clk-to-q capture crpr hold data buffers count slack derates unbuffered estimate end"
dict for {key ends} [lsort -stride 2 -index 0 $rows] {
    lassign $key step pair kind
    set count [dict size $ends]
    set sums [lrepeat 12 0.0]
    set unbuffered_all {}
    set group_spread {}
    set names [lsort [dict keys $ends]]
    set stride [expr {max(1, $count / $sample)}]
    puts "group $step $pair $kind: $count ends"
    for {set index 0} {$index < $count} {incr index} {
        set end [lindex $names $index]
        lassign [dict get $ends $end] launch clock_q capture crpr hold data buffers number slack plain estimate
        set row [list $launch $clock_q $capture $crpr $hold $data $buffers $number $slack [expr {$plain - $slack}] \
                     [expr {$slack - $buffers}] $estimate]
        set sums [lmap sum $sums value $row { expr {$sum + $value} }]
        lappend unbuffered_all [expr {$slack - $buffers}]
        lappend group_spread [expr {$estimate - $slack}]
        if {$count >= $sample && $index % $stride == 0 && $index / $stride < $sample} {
            puts [format "  %7.1f %6.1f %7.1f %6.1f %6.1f %7.1f %7.1f %3d %7.1f %6.1f %7.1f %7.1f  %s" {*}$row $end]
        }
    }
    puts [format "  mean %7.1f %6.1f %7.1f %6.1f %6.1f %7.1f %7.1f %3.1f %7.1f %6.1f %7.1f %7.1f" {*}[lmap sum $sums { expr {$sum / $count} }]]
    set missing [llength [lsearch -all -inline -not -regexp $unbuffered_all {^[0-9]}]]
    puts [format "  unbuffered slack: least %.1f, tenth %.1f, median %.1f; %d of %d ends under 0" \
        [percentile $unbuffered_all 0] [percentile $unbuffered_all 0.1] [percentile $unbuffered_all 0.5] $missing $count]
    puts [format "  estimate less extraction: median %.1f, 95 %% %.1f, most %.1f" \
        [percentile $group_spread 0.5] [percentile $group_spread 0.95] [percentile $group_spread 1]]
}
puts [format "placement estimate less extraction, %d ends under 50 ps (ps): least %.1f, 5 %% %.1f, median %.1f, 90 %% %.1f, 95 %% %.1f, 99 %% %.1f, most %.1f" \
    [llength $spread] [percentile $spread 0] [percentile $spread 0.05] [percentile $spread 0.5] [percentile $spread 0.9] \
    [percentile $spread 0.95] [percentile $spread 0.99] [percentile $spread 1]]
