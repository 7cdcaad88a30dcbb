# ------------------------------------------------------------------------------
# vt_share.tcl   SLVT share of the placed cells
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow settings.tcl]

# Requirements, targets: SLVT at most 35% of cells
set slvt_limit 0.35

read_db $::env(CHECK_DB)

set cells 0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
    incr cells
    if {[string match *_SL $name]} { incr slvt }
}

set share [expr {double($slvt) / max(1, $cells)}]
set ok [expr {$cells > 0 && $share <= $slvt_limit}]
puts [format "%-4s %-12s %d of %d cells SLVT, %.1f%% against %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] vt_share $slvt $cells [expr {100 * $share}] [expr {100 * $slvt_limit}]]
exit [expr {!$ok}]
