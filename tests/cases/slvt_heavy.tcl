# ------------------------------------------------------------------------------
# slvt_heavy.tcl   Database with every logic cell swapped to SLVT
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_db $::env(CASE_DB)

set db [ord::get_db]
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [$inst isDoNotTouch]} continue
    set twin [$db findMaster ${stem}SL]
    if {$twin eq "NULL"} continue
    $inst swapMaster $twin
    incr swapped
}
puts "slvt_heavy: $swapped cells swapped to SLVT"

file mkdir [file dirname $::env(CASE_OUT)]
write_db $::env(CASE_OUT)
