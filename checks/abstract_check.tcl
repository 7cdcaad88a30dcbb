# ------------------------------------------------------------------------------
# abstract_check.tcl   Die, core and pins of a DEF against the kept abstract
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

read_layouts
read_def $::env(CHECK_DEF)
set block [ord::get_db_block]

set expected [dict create]
set pins [dict create]
set table [open $abstract_table]
foreach line [split [read $table] \n] {
    if {$line eq "" || [string match #* $line]} continue
    set fields [split $line \t]
    switch [lindex $fields 0] {
        die - core { dict set expected [lindex $fields 0] [lrange $fields 1 4] }
        pin - supply { dict lappend pins [lindex $fields 1] [lrange $fields 2 6] }
        default    { puts "FAIL abstract  unknown row in $abstract_table: $line"; exit 1 }
    }
}
close $table
if {![dict exists $expected die] || ![dict exists $expected core] || [dict size $pins] == 0} {
    puts "FAIL abstract  $abstract_table lacks the die, the core or the pins"
    exit 1
}

set failures 0
proc fail {text} {
    puts "FAIL abstract  $text"
    incr ::failures
}

# Outline
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
    set found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$found ne [dict get $expected $name]} { fail "$name $found, kept [dict get $expected $name]" }
}

# Pins: every port of the DEF, supplies too, has exactly the shapes of the
# table.
set seen [dict create]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    dict set seen $name 1
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    if {![dict exists $pins $name]} {
        fail "$name: a port that the table does not hold"
    } elseif {[lsort $shapes] ne [lsort [dict get $pins $name]]} {
        fail "$name: [join $shapes {, }], kept [join [dict get $pins $name] {, }]"
    }
}
foreach name [dict keys $pins] {
    if {![dict exists $seen $name]} { fail "$name: in the table, not in the DEF" }
}

if {$failures == 0} {
    puts "PASS abstract  die, core and [dict size $pins] ports' pins of $::env(CHECK_DEF) equal to $abstract_table"
}
exit [expr {$failures > 0}]
